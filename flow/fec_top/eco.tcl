source flow/load.tcl
read_db $build/12_fill.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]

# RESIZE
set changed {}
set sizes [open $build/eco_sizes.txt]
foreach line [split [string trim [read $sizes]] "\n"] {
  if {$line eq ""} {
    continue
  }
  # Split by hand, since a Tcl list would drop the escapes in the names.
  if {![regexp {^(\S+)\s+(\S+)$} $line -> name master]} {
    error "unreadable line in eco_sizes.txt: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  lappend changed [$inst getName]
}
close $sizes

# LEGALIZE
# Only the resized cells may move, so every other cell is locked around the
# placer and set back afterwards.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# REROUTE
# Every net on a resized cell loses its wires, so the router takes it anew.
set nets {}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
}
foreach net [lsort -unique $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/eco_drc.rpt -verbose 1
set markers 0
if {[file exists $build/eco_drc.rpt]} {
  set report [open $build/eco_drc.rpt]
  set markers [regexp -all {violation type} [read $report]]
  close $report
}
puts "REPORT [llength $changed] cells resized, [llength [lsort -unique $nets]] nets rerouted, $markers router markers"

# FILL
filler_placement $fill_cells
global_connect
check_placement
write_db $build/13_eco.odb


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
set swapped {}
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
  # A threshold swap keeps the footprint, so only other sizes are placed
  # and routed again.
  set old_stem [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
  set new_stem [regsub {_ASAP7_75t_[A-Z]+$} $master ""]
  $inst swapMaster [[ord::get_db] findMaster $master]
  if {$old_stem eq $new_stem} {
    lappend swapped [$inst getName]
  } else {
    lappend changed [$inst getName]
  }
}
close $sizes

# LEGALIZE
# Only the resized cells may move, so every other cell is locked around the
# placer and set back afterwards.
puts "REPORT [llength $swapped] threshold swaps in place"
if {[llength $changed] > 0} {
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

  # MARKERS
  # The reroute by the deframer pins can leave shorts on the crowded east edge
  # (two resized collector flops in the layout of 68dbdb5). The nets of each
  # marker lose their wires and are routed again, up to three times, and the
  # stage fails if any marker is left, since extraction refuses a short.
  proc marker_nets {report_file} {
    set names {}
    if {[file exists $report_file]} {
      set report [open $report_file]
      foreach {-> name} [regexp -all -inline {net:(\S+)} [read $report]] {
        lappend names $name
      }
      close $report
    }
    return [lsort -unique $names]
  }
  set rerouted [lsort -unique $nets]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set names [marker_nets $build/eco_drc.rpt]
    if {[llength $names] == 0} {
      break
    }
    puts "REPORT reroute $pass: nets of the markers: $names"
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "router marker names no net $name"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend rerouted $net
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $build/eco_drc.rpt -verbose 1
  }
  set markers [llength [marker_nets $build/eco_drc.rpt]]
  puts "REPORT [llength $changed] cells resized, [llength [lsort -unique $rerouted]] nets rerouted, nets of $markers router markers left"
  if {$markers > 0} {
    error "router markers left after the ECO reroute, see $build/eco_drc.rpt"
  }

  # FILL
  filler_placement $fill_cells
}
global_connect
check_placement
write_db $build/13_eco.odb


source flow/load.tcl
read_db $::env(START)
set ::clock_tree_built 1
read_sdc eco/$level.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]
set round $::env(ROUND)
set out $::env(OUT)/$round.odb

# PARASITICS
# Sign-off's own extraction of the start layout, one file a corner.
foreach {corner_name signoff_corner} {slow SS fast FF} {
  read_spef -corner $corner_name $::env(SPEF_DIR)/$signoff_corner.spef
}
report_worst_slack -max
report_worst_slack -min
puts "REPORT start: setup WNS [format %.1f [sta::worst_slack -max]] ps TNS [format %.1f [sta::total_negative_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"

# START STATE
# Each cell's master, origin and pin shapes, so that the round can tell
# which cells it changed and which nets lost their pins.
proc pin_shapes {inst} {
  set shapes {}
  foreach iterm [$inst getITerms] {
    set box [$iterm getBBox]
    lappend shapes [list [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $shapes
}
proc is_physical {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}
set start [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} {
    continue
  }
  dict set start [$inst getName] [list [$master getName] [$inst getOrigin] [pin_shapes $inst]]
}

# FROZEN CELLS
# Registers, clock gates and the tree keep their cells, so that the clock
# tree and its sinks stay as they are. Only combinational cells and new
# buffers carry the repair.
set untouched {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] eq "CLOCK" || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
      set clocked 1
    }
  }
  if {$clocked || [$master isSequential]} {
    $inst setDoNotTouch 1
    lappend untouched $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    lappend untouched $net
  }
}
puts "REPORT [llength $untouched] registers, clock cells and clock nets left untouched"

# REPAIR
# SLVT is open to the ECO. Repair keeps to threshold swaps, sizes and
# buffers, with no cloning, pin swap or rebuilt logic, so that the netlist
# stays provably the base's, and leaves the clock tree alone.
remove_fillers
set_dont_use $::env(DONT_USE)
source tools/eco.router.tcl
set repair_options [concat {-skip_last_gasp -skip_gate_cloning -skip_pin_swap -skip_buffer_removal} $eco_setup_options]

# Threshold swaps keep every pin shape, so they come ahead of the incremental
# route session, which would take the wires off their nets. On the top's
# crowded east edge six such nets did not route clean again.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence vt_swap {*}$repair_options

global_route -start_incremental
if {$::env(REPAIR_MOVES) ne "vt_swap"} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence $::env(REPAIR_MOVES) {*}$repair_options
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_last_gasp {*}$eco_hold_options

foreach object $untouched {
  $object setDoNotTouch 0
}

# LEGALIZE
# Only new and resized cells may move, so every other cell is locked around
# the placer and set back afterwards.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    if {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
      dict set changed $name 1
    }
  } elseif {![[$inst getMaster] isBlock] && ![is_physical [$inst getMaster]]} {
    dict set changed $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# CHANGES
set added 0
set resized 0
set moved 0
set nets {}
set listing [open [file rootname $out]_changes.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] start_master origin shapes
    if {$start_master ne $master} {
      incr resized
      puts $listing "resized $name $start_master $master"
    }
    if {$origin ne [$inst getOrigin]} {
      incr moved
      puts $listing "moved $name"
    }
    if {$shapes eq [pin_shapes $inst]} {
      continue
    }
  } elseif {[[$inst getMaster] isBlock] || [is_physical [$inst getMaster]]} {
    continue
  } else {
    incr added
    puts $listing "added $name $master"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
}
close $listing
set nets [lsort -unique $nets]
puts "REPORT $round: $added cells added, $resized resized, $moved moved, [llength $nets] nets rerouted"

# REROUTE
# Every net whose pins changed or moved loses its wires, so the router takes
# it anew.
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
lassign [split $routing_layers -] bottom_layer top_layer
set drc_report [file rootname $out]_drc.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $drc_report -verbose 1
set markers 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set markers [regexp -all {violation type} [read $report]]
  close $report
}
puts "REPORT $round: $markers router markers"

# FILL
filler_placement $fill_cells
global_connect
check_placement
write_db $out
write_verilog [file rootname $out].v

# REPORT
# Extraction comes after the database is written, since it drops the
# router's patches.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef [file rootname $out].spef
read_spef [file rootname $out].spef
report_checks -path_delay max -group_path_count 10 -format end > [file rootname $out]_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} >> [file rootname $out]_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end >> [file rootname $out]_paths.rpt
puts "REPORT $round: setup WNS [format %.1f [sta::worst_slack -max]] ps TNS [format %.1f [sta::total_negative_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"

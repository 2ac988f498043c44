source flow/load.tcl
read_db $build/8_stitch.odb
read_sdc constraints/$level.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $::env(PLACE_DONT_USE)

set block [ord::get_db_block]

# PORT BUFFERS
# Every switching port gets a buffer of its own between it and the logic.
buffer_ports
detailed_placement

# CLOCK WIRES
# The platform prices every clock wire at 51 ohm/um, where the trunks on M5
# have 19, and a tree built on that figure comes out far too deep.
set_wire_rc -clock -layer $clock_estimate_layer

# BANK CLOCKS OFF
# The tree builder would put the register files on a macro tree of their own,
# clocked well ahead of the flops. Their clock pins leave the clock net here
# and are hung on the register tree once it stands.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
    foreach pin $bank_clock_pins {
      [$inst findITerm $pin] disconnect
    }
  }
}

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# BANK CLOCKS ON
# Each bank gets a buffer of its own beside the leaf buffer nearest to its
# clock pins, fed from the same net, so the bank is clocked with the flops
# around it. A shared leaf would carry the 25 fF of each bank clock pin.
# Only leaves whose path to the clock port passes no clock gate qualify. A
# bank hung below a gate would see the clock only while that gate's enable
# is high.
proc on_free_tree {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]] || [$driver findITerm A] eq "NULL"} {
      return 0
    }
    set inst $driver
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers || ![on_free_tree $inst]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] ni $clock_buffers} {
      lappend leaves $inst
      break
    }
  }
}
foreach bank $banks {
  set box [[$bank findITerm [lindex $bank_clock_pins 0]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set loads {}
  foreach pin $bank_clock_pins {
    [$bank findITerm $pin] connect $feed
    lappend loads [get_pins [$bank getName]/$pin]
  }
  set name clkbank_[regsub -all {[^0-9]+} [$bank getName] _]
  insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins $loads \
    -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] -buffer_name $name -net_name $name
  puts [format "REPORT %-40s clocked beside %s, %.1f um away" [$bank getName] [$nearest getName] [expr {$nearest_distance / 1000.0}]]
}
estimate_parasitics -placement

# TRIAL TREE
# Insertion delay and skew of the tree alone, before repair, at each corner.
set ::clock_tree_built 1
foreach corner_name $corners {
  puts "REPORT tree at $corner_name: mean insertion [format %.1f [mean_clock_arrival core_clk $corner_name]] ps"
  report_clock_latency -corner $corner_name
  report_clock_skew -corner $corner_name
}

# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, which
# the tree has now set.
read_sdc constraints/$level.sdc
estimate_parasitics -placement

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORT
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end > $build/cts_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} >> $build/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $build/cts_paths.rpt
report_checks -path_delay min -fields {slew cap fanout} >> $build/cts_paths.rpt
report_design_area
foreach corner_name $corners {
  puts "REPORT $corner_name: mean insertion [format %.1f [mean_clock_arrival core_clk $corner_name]] ps"
}
puts "REPORT setup WNS [format %.1f [sta::worst_slack -max]] ps TNS [format %.1f [sta::total_negative_slack -max]] ps"
puts "REPORT hold WNS [format %.1f [sta::worst_slack -min]] ps TNS [format %.1f [sta::total_negative_slack -min]] ps"
write_db $build/9_cts.odb

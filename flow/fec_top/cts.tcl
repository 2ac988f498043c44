source flow/load.tcl
read_db $build/8_stitch.odb
read_sdc constraints/$level.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $::env(PLACE_DONT_USE)

set block [ord::get_db_block]

# MARGIN REGIONS
# The fences held the line registers in the margins through placement. From
# here they would keep out the port and clock buffers that belong beside
# those registers, so they are taken down.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# PORT BUFFERS
# buffer_ports passes over core_rst_n, whose wire is bounded only by a
# maximum delay, so the reset gets its buffer beside the pin.
buffer_ports
set reset_pin [lindex [[$block findBTerm core_rst_n] getBPins] 0]
set reset_box [$reset_pin getBBox]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins -of_objects [get_nets core_rst_n]] \
  -location [list [expr {[$reset_box xMin] / 1000.0}] [expr {[$reset_box yMax] / 1000.0 + 1.0}]] \
  -buffer_name input_core_rst_n -net_name core_rst_n_buffered
detailed_placement

# CLOCK WIRES
set_wire_rc -clock -layers $clock_estimate_layers

# A clock buffer centred on a point, driving a new net named after it.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * 1000) - [$cell getWidth] / 2}] [expr {round($y * 1000) - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $name
  return $output
}
set trunk_cells {}

# ENGINE COLUMNS
# Each column holds one engine above the spine and one below, with their
# clock pins facing across it.
set columns [dict create]
set pin_heights {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [set pin [$inst findITerm core_clk]] eq "NULL"} {
    continue
  }
  set box [$pin getBBox]
  dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $pin
  lappend pin_heights [expr {([$box yMin] + [$box yMax]) / 2}]
}
set column_xs [lsort -integer [dict keys $columns]]
if {[llength $column_xs] != 4} {
  error "expected 4 engine columns, found [llength $column_xs]"
}
set spine [expr {([tcl::mathfunc::min {*}$pin_heights] + [tcl::mathfunc::max {*}$pin_heights]) / 2000.0}]
set centre [expr {([lindex $column_xs 0] + [lindex $column_xs end]) / 2000.0}]

# TRUNK
# From a root buffer at the core_clk pin north to the spine, then east along
# it to its centre.
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set pin_x [expr {[[[lindex [$clock_port getBPins] 0] getBBox] xMin] / 1000.0}]
set net [clock_buffer clk_trunk_root $trunk_buffer $pin_x [expr {[[$block getCoreArea] yMin] / 1000.0 + 0.5}] $clock_net]
set net [clock_buffer clk_trunk_corner $trunk_buffer $pin_x $spine $net]
set legs [expr {int(ceil(($centre - $pin_x) / $trunk_step))}]
for {set leg 1} {$leg < $legs} {incr leg} {
  set net [clock_buffer clk_trunk_$leg $trunk_buffer [expr {$pin_x + $leg * ($centre - $pin_x) / $legs}] $spine $net]
}

# SPLIT
# A balanced binary split from the centre: each node drives the nodes at the
# middles of its two halves, over equal lengths of wire.
proc branch {name xs input} {
  global spine trunk_buffer column_buffer
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2000.0}]
  if {[llength $xs] == 1} {
    return [list [lindex $xs 0] [clock_buffer $name $column_buffer $x $spine $input]]
  }
  set net [clock_buffer $name $trunk_buffer $x $spine $input]
  set half [expr {[llength $xs] / 2}]
  concat [branch ${name}_0 [lrange $xs 0 [expr {$half - 1}]] $net] [branch ${name}_1 [lrange $xs $half end] $net]
}
set column_nets [branch clk_split $column_xs $net]
set centre_net [$block findNet clk_split_out]

# ENGINES, GATES AND TAPS
# The engine clock pins hang on their column's net. The top's registers move
# to the tap net of the nearest column, behind tap stages that stand in for
# the engines' own insertion delay. The clock gate of the register file's
# counters takes stages of its own from the centre of the split, where the
# counters stand, two levels earlier, since the tree behind it is deeper.
set tap_nets {}
set column 0
foreach {x column_net} $column_nets {
  foreach pin [dict get $columns $x] {
    $pin disconnect
    $pin connect $column_net
  }
  set net $column_net
  for {set stage 0} {$stage < $tap_stages} {incr stage} {
    set net [clock_buffer clk_tap_${column}_$stage $tap_buffer [expr {$x / 1000.0}] [expr {$spine + 1.0}] $net]
  }
  lappend tap_nets $x $net
  incr column
}
# HOLD REGISTERS' CLOCK GATE
# Where the register file's hold-register gate stands sets the depth of the
# tree below it, and so the arrival of its registers against the rest. At
# the north edge (254.3, 239.8 um) it gave 577.0 ps of insertion and 98.6 ps
# of skew at SS; in the spine at (319.68, 124.47 um), where one placement put
# it, 518.6 ps and 48.9 ps. The place is derived here from the design, by
# the rule hold_gate_rule of the settings:
#   sinks   the median of the clock pins that its gated clock drives (through
#           buffers, should placement have put any there)
#   centre  beside the centre split buffer, whose net feeds its stages
#   tap     beside the last tap buffer of the column that clocks most of the
#           gate's module's registers on the free clock
# and legalized onto the nearest free sites of a row, in that row's
# orientation, before its stages are placed (runs/top_clock.rst).
set hold_gate [$block findInst $hold_gate_name]
if {$hold_gate eq "NULL"} {
  error "no instance $hold_gate_name"
}

# The clock pins of registers and macros that a net reaches, through buffers
# and inverters.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set half [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $values $half]
  }
  return [expr {([lindex $values [expr {$half - 1}]] + [lindex $values $half]) / 2.0}]
}

# The nearest free place for a cell's lower left corner to a point (dbu), on
# a row's sites, clear of every placed cell, block and placement blockage.
proc legal_place {block inst target_x target_y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set reach 40000
  set boxes {}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] < $target_x - $reach || [$box xMin] > $target_x + $reach ||
        [$box yMax] < $target_y - $reach || [$box yMin] > $target_y + $reach} {
      continue
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] - $target_y)}]
    if {$dy > $reach || [$box yMax] - [$box yMin] < $height} {
      continue
    }
    set step [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set first [expr {round(double($target_x - $origin_x) / $step)}]
    for {set offset 0} {$offset * $step <= $reach} {incr offset} {
      foreach site [lsort -unique [list [expr {$first - $offset}] [expr {$first + $offset}]]] {
        set x [expr {$origin_x + $site * $step}]
        set cost [expr {abs($x - $target_x) + $dy}]
        if {$best ne "" && $cost >= [lindex $best 0]} {
          continue
        }
        if {$x < [$box xMin] || $x + $width > [$box xMax]} {
          continue
        }
        set free 1
        foreach other $boxes {
          lassign $other x0 y0 x1 y1
          if {$x < $x1 && $x + $width > $x0 && [$box yMin] < $y1 && [$box yMin] + $height > $y0} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $cost $x [$box yMin] [$row getOrient]]
        }
      }
      if {$best ne "" && $offset * $step + $dy >= [lindex $best 0]} {
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free site within [expr {$reach / 1000.0}] um of ([expr {$target_x / 1000.0}], [expr {$target_y / 1000.0}]) for [$inst getName]"
  }
  return [lrange $best 1 end]
}

set gated_net [[$hold_gate findITerm GCLK] getNet]
set gate_sinks [clock_sinks $gated_net]
if {[llength $gate_sinks] == 0} {
  error "$hold_gate_name drives no clock pin"
}
set sink_xs {}
set sink_ys {}
foreach iterm $gate_sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend sink_xs $x
  lappend sink_ys $y
}
set gate_master [$hold_gate getMaster]
switch -- $hold_gate_rule {
  sinks {
    set target_x [median $sink_xs]
    set target_y [median $sink_ys]
  }
  centre {
    set centre_box [[$block findInst clk_split] getBBox]
    set target_x [expr {([$centre_box xMin] + [$centre_box xMax]) / 2.0}]
    set target_y [expr {([$centre_box yMin] + [$centre_box yMax]) / 2.0}]
  }
  tap {
    # The column whose taps will clock most of the gate's module's own
    # registers on the free clock, by the nearest-column rule below.
    set module [join [lrange [split $hold_gate_name .] 0 end-2] .]
    set votes [dict create]
    foreach iterm [$clock_net getITerms] {
      set inst [$iterm getInst]
      if {![string match $module.* [$inst getName]] || $inst eq $hold_gate} {
        continue
      }
      set x [lindex [$inst getLocation] 0]
      set nearest ""
      set column 0
      foreach {column_x tap_net} $tap_nets {
        if {$nearest eq "" || abs($x - $column_x) < $distance} {
          set nearest $column
          set distance [expr {abs($x - $column_x)}]
        }
        incr column
      }
      dict incr votes $nearest
    }
    set tap_column [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    puts "REPORT $module registers on the free clock by nearest column: $votes; gate beside column $tap_column's last tap"
    set tap_box [[$block findInst clk_tap_${tap_column}_[expr {$tap_stages - 1}]] getBBox]
    set target_x [expr {([$tap_box xMin] + [$tap_box xMax]) / 2.0}]
    set target_y [expr {([$tap_box yMin] + [$tap_box yMax]) / 2.0}]
  }
  default {
    error "unknown hold_gate_rule $hold_gate_rule"
  }
}
puts [format "REPORT %s: %d clock pins, median (%.2f, %.2f) um, mean (%.2f, %.2f) um, spread x %.2f to %.2f, y %.2f to %.2f um" \
  $hold_gate_name [llength $gate_sinks] [expr {[median $sink_xs] / 1000.0}] [expr {[median $sink_ys] / 1000.0}] \
  [expr {[tcl::mathop::+ {*}$sink_xs] / 1000.0 / [llength $sink_xs]}] [expr {[tcl::mathop::+ {*}$sink_ys] / 1000.0 / [llength $sink_ys]}] \
  [expr {[tcl::mathfunc::min {*}$sink_xs] / 1000.0}] [expr {[tcl::mathfunc::max {*}$sink_xs] / 1000.0}] \
  [expr {[tcl::mathfunc::min {*}$sink_ys] / 1000.0}] [expr {[tcl::mathfunc::max {*}$sink_ys] / 1000.0}]]
# The cell is centred on the target point.
lassign [legal_place $block $hold_gate [expr {round($target_x - [$gate_master getWidth] / 2.0)}] \
  [expr {round($target_y - [$gate_master getHeight] / 2.0)}]] gate_x gate_y gate_orient
$hold_gate setOrient $gate_orient
$hold_gate setLocation $gate_x $gate_y
$hold_gate setPlacementStatus PLACED
puts [format "REPORT %s by rule %s: target (%.2f, %.2f) um, placed at (%.3f, %.3f) um %s" $hold_gate_name $hold_gate_rule \
  [expr {$target_x / 1000.0}] [expr {$target_y / 1000.0}] [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}] [$hold_gate getOrient]]

set moved 0
set gates 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clk_trunk_root"} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest ""
  foreach {column_x tap_net} $tap_nets {
    if {$nearest eq "" || abs($x - $column_x) < $distance} {
      set nearest $tap_net
      set distance [expr {abs($x - $column_x)}]
    }
  }
  $iterm disconnect
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net $centre_net
    for {set stage 0} {$stage < $gate_stages} {incr stage} {
      set net [clock_buffer clk_gate_${gates}_$stage $tap_buffer [expr {$x / 1000.0}] [expr {$y / 1000.0}] $net]
    }
    $iterm connect $net
    incr gates
  } else {
    $iterm connect $nearest
  }
  incr moved
}
puts "REPORT $moved clock pins moved to [llength $column_xs] columns"
global_connect
detailed_placement

# TRUNK RULE
# The kit's M6 and M7 take no width between 0.032 and 0.16 um, and the
# router draws a rule of twice the width at the least width, without its
# spacing. The trunk keeps the least width at twice the spacing. The tap
# nets are left free for the tree builder.
set tree_nets [lmap {x tap_net} $tap_nets { $tap_net getName }]
set trunk_nets [lmap name $trunk_cells { expr {"${name}_out" in $tree_nets ? [continue] : "${name}_out"} }]
create_ndr -name clock_trunk -spacing *2
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]

# CLOCK TREES
# The tree builder works below the taps, behind the clock gates and on
# fabric_clk, and leaves the trunk as it stands.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets fabric_clk
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TRIAL TREE
# Insertion at the engine clock pins and at the top's registers, and across
# both levels with the engines' own trees from their views, before repair.
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  regexp {\(core_clk \^\) r +([-0-9.]+):([-0-9.]+)} $text -> early late
  return $late
}
set ::clock_tree_built 1
foreach corner_name $corners {
  set arrivals [lmap pin [get_pins u_engine_*/core_clk] { clock_arrival $pin $corner_name }]
  puts [format "REPORT tree at %s: engine clock pins %.1f to %.1f ps, mean insertion at the top's registers %.1f ps" \
    $corner_name [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_clock_arrival core_clk $corner_name]]
  report_clock_latency -corner $corner_name -include_internal_latency
  report_clock_skew -corner $corner_name -include_internal_latency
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

# ROUTING STAGES
# The router's own settings for the stages after this one are kept in the
# database.
source tools/fec_top.router.tcl
write_db $build/9_cts.odb

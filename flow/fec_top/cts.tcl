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
# tree below it, and so the arrival of its 577 registers against the rest.
# Placed at the north edge (254.3, 239.8 um) it gave 577.0 ps of insertion
# and 98.6 ps of skew at SS; in the spine at the place below, with two gate
# stages, 518.6 ps and 48.9 ps. The script puts it there whatever the placer
# chose, in the row's orientation, before its stages are placed.
set hold_gate [$block findInst $hold_gate_name]
if {$hold_gate eq "NULL"} {
  error "no instance $hold_gate_name"
}
lassign [lmap value $hold_gate_location { expr {round($value * 1000)} }] gate_x gate_y
set gate_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == $gate_y && [$box xMin] <= $gate_x && $gate_x < [$box xMax]} {
    set gate_row $row
  }
}
if {$gate_row eq ""} {
  error "no row holds $hold_gate_location for $hold_gate_name"
}
if {[$hold_gate getOrient] ne [$gate_row getOrient]} {
  $hold_gate setOrient [$gate_row getOrient]
}
$hold_gate setLocation $gate_x $gate_y
puts "REPORT $hold_gate_name at [$hold_gate getLocation] [$hold_gate getOrient]"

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

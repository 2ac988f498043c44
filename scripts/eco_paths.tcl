source scripts/judge.tcl

# DESIGN
# Setup in functional mode at SS. The engine is timed alone with its own SDC
# and parasitics. The top is timed flat, so that its paths into and out of the
# engines are real paths.
set ::env(SDC_MODE) func
set ::env(CORNER) SS
set level $::env(LEVEL)
if {$level eq "fec_engine"} {
  set corner SS
  foreach lib [concat $::env(SLOW_LIBS) $::env(RAM_LIB)] {
    read_liberty $lib
  }
  set engine_out $::env(ENGINE_SIGNOFF_OUT)
  read_verilog $engine_out/layout/final.v
  link_design fec_engine
  read_spef $engine_out/parasitics/$corner.spef
  source scripts/parasitics_check.tcl
  set ::clock_tree_built 1
  source constraints/fec_engine.sdc
  set_propagated_clock [all_clocks]
} elseif {$level eq "fec_top"} {
  source scripts/flat_load.tcl
} else {
  error "LEVEL must be fec_engine or fec_top, not $level"
}
set base_slack [sta::worst_slack -max]

# ECO PERIOD
# The 37 ps between the base period and the ECO's 0.943 ns go on top of the
# SDC's 30 ps setup uncertainty of core_clk, which moves every path captured
# by core_clk as the shorter period would. The engine's pin budgets are half
# a period and would give back 18.5 ps, so paths through engine pins are
# counted with some pessimism. fabric_clk keeps its period.
set base_period [get_property [get_clocks core_clk] period]
set eco_period 943
set sdc_setup_uncertainty 30
set_clock_uncertainty -setup [expr {$sdc_setup_uncertainty + $base_period - $eco_period}] [get_clocks core_clk]
inform setup_wns_${level}_$corner [format "%.2f ps at %g ps, %.2f ps at %d ps" $base_slack $base_period \
  [sta::worst_slack -max] $eco_period]

# INSTANCES ON FAILING PATHS
# An instance is counted when any of its pins has a negative setup slack,
# which is the worst slack of all paths through that pin. Engine pins that
# nothing reads (scan_mode, and out_valid and out_sob past engine 0) have no
# slack.
set failing {}
set untimed {}
foreach pin [get_pins -hierarchical *] {
  set slack [get_property $pin slack_max]
  if {$slack eq ""} {
    if {![get_property $pin is_hierarchical]} {
      lappend untimed [get_full_name $pin]
    }
    continue
  }
  if {$slack < 0 && ![get_property $pin is_hierarchical]} {
    set name [get_full_name $pin]
    dict set failing [string range $name 0 [string last / $name]-1] 1
  }
}

# A level's instances are the leaf cells of its own netlist, the register
# files among them. The exported netlists hold no fillers or taps, and the
# top's count leaves out the engines' cells.
set own 0
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} {
    incr own
  }
}
set own_failing 0
set engine_failing 0
foreach name [dict keys $failing] {
  if {$level eq "fec_top" && [string match u_engine_* $name]} {
    incr engine_failing
  } else {
    incr own_failing
  }
}
if {[llength $untimed]} {
  inform eco_untimed_pins_$level "[llength $untimed] cell pins on no timed path, such as [lrange $untimed 0 2]"
}
judge eco_failing_share_$level [format %.2f [expr {100.0 * $own_failing / $own}]] % "" 3
inform eco_failing_instances_$level "$own_failing of $own instances on paths that fail at $eco_period ps"
if {$level eq "fec_top"} {
  inform eco_failing_engine_cells "$engine_failing engine cells on such paths in the flat design"
}

finish

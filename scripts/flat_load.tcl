# LIBRARIES
set corner $::env(CORNER)
set corner_libs [dict create SS $::env(SLOW_LIBS) FF $::env(FAST_LIBS)]
foreach lib [concat [dict get $corner_libs $corner] $::env(RAM_LIB)] {
  read_liberty $lib
}

# NETLISTS AND PARASITICS
# Both levels as sign-off exported and extracted them. No engine view is read,
# so each engine copy links to the engine's netlist and takes the engine's
# parasitics under its own instance name.
set engine_out $::env(ENGINE_SIGNOFF_OUT)
set top_out $::env(TOP_SIGNOFF_OUT)
read_verilog $engine_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design fec_top

set engines [get_cells -quiet u_engine_*]
if {[llength $engines] != 8} {
  error "expected 8 engine instances in $top_out/layout/final.v, found [llength $engines]"
}
read_spef $top_out/parasitics/$corner.spef
foreach engine $engines {
  read_spef -path [get_full_name $engine] $engine_out/parasitics/$corner.spef
}

# CONSTRAINTS
# The top's SDC is read as sign-off reads it, after the tree. Of the engine's
# SDC only the register files' 10% derate is added. Its clock is the top's
# core_clk arriving through the engine pin, its case analysis arrives from
# the top's scan pins (checked below), and real paths take the place of its
# pin budgets. Both SDCs set the same uncertainty and 5% derates.
# TOP_SDC names the ECO revision's constraints in place of the base's.
set ::clock_tree_built 1
set top_sdc constraints/fec_top.sdc
if {[info exists ::env(TOP_SDC)]} {
  set top_sdc $::env(TOP_SDC)
}
source $top_sdc
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]
set_propagated_clock [all_clocks]

source scripts/parasitics_check.tcl

# CASE ANALYSIS CHECK
# Every scan enable pin of both levels, flops and clock gates, must carry the
# mode's value.
set scan_value [dict get {func 0 shift 1} $::env(SDC_MODE)]
set scan_pins [get_pins -hierarchical -quiet */SE]
set off_value 0
foreach pin $scan_pins {
  if {[sta::pin_sim_logic_value $pin] ne $scan_value} {
    incr off_value
  }
}
if {[llength $scan_pins] < 40000} {
  error "found [llength $scan_pins] scan enable pins, fewer than the flops of eight engines"
}
judge scan_enable_off_value_$::env(SDC_MODE)_$corner $off_value pins "" 0

source /opt/signoff/sdc.tcl

# MODE
# Sign-off names func or shift. The flow leaves the scan controls free, so
# that shift paths get hold repair, and the timing views keep every arc.
set mode flow
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}

# CORE CLOCK
set core_period [dict get {func 943 shift 10000 flow 943 view 943} $mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# FABRIC CLOCK
set fabric_period [dict get {func 2500 shift 10000 flow 2500 view 2500} $mode]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# SCAN CONTROLS
if {$mode eq "func"} {
  # Functional mode runs with the chains closed, clock gates free and the
  # core reset through its synchronizer.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  # With scan_en at 0 no scan flop takes its scan input, and nothing reads
  # scan_out (the interface gives it a value only in shift mode). The
  # engines' timing views keep their scan arcs all the same, so the scan
  # ports are judged for setup in shift mode alone. Sign-off's equivalence
  # check proves the netlist equal to the RTL, which reads no scan_in, with
  # scan_en at 0. Hold stays checked.
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
} elseif {$mode eq "shift"} {
  # Shift mode loads the chains with every clock gate open and the core reset
  # taken straight from its pin.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
} elseif {$mode eq "flow"} {
  # The flow times the free scan ports for hold only. Their setup is judged
  # in shift mode, where they have the 10 ns period.
  set_false_path -setup -from [get_ports {scan_en scan_mode scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
# Timing views are written without drivers, since a driver on a clock port
# would be counted into every arc.
if {$mode ne "view"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# CLOCK CROSSINGS
# Configuration and counter snapshots cross by a request and acknowledge
# handshake on held data. Each path is bounded to one core period, so that
# the held data settles before the synchronized request is seen. Hold is
# not checked between asynchronous clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# CORE RESET
# core_rst_n is asynchronous and enters a two-flop synchronizer (and the
# tester's bypass in shift mode). Its wire to the first stage is bounded to
# one core period, and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# LINE INPUT
set core_outside [at_mean_arrival core_clk]
set line_delay [dict get {func 330 shift 5000 flow 330 view 330} $mode]
set_input_delay {*}$core_outside -max $line_delay [get_ports {line_valid line_sob line_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {line_valid line_sob line_data[*]}]

# DEFRAMER OUTPUT
set deframer_delay [dict get {func 470 shift 5000 flow 470 view 470} $mode]
set_output_delay {*}$core_outside -max $deframer_delay [get_ports {dfr_valid dfr_sob dfr_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {dfr_valid dfr_sob dfr_data[*]}]

# AHB
# ahb_hresetn is released on a fabric_clk edge by the bus, so it is timed as
# an AHB input.
set fabric_outside [at_mean_arrival fabric_clk]
set ahb_delay [dict get {func 1100 shift 5000 flow 1100 view 1100} $mode]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay {*}$fabric_outside -max $ahb_delay $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max $ahb_delay $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# SCAN
# Chains 0 to 34 run on core_clk and chain 35 on fabric_clk. Each side of a
# scan pin owns half the period of its clock.
set core_scan_in {scan_en scan_mode}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {$core_period / 2.0}] [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [expr {$core_period / 2.0}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

set_input_delay {*}$fabric_outside -max [expr {$fabric_period / 2.0}] [get_ports {scan_in[35]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$fabric_outside -max [expr {$fabric_period / 2.0}] [get_ports {scan_out[35]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[35]}]

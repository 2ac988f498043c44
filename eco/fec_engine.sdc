source /opt/signoff/sdc.tcl

# MODE
# Sign-off names func or shift. The flow leaves the scan controls free, so
# that shift paths get hold repair, and the timing views for the top keep
# every arc.
set mode flow
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}

# CORE CLOCK
set core_period [dict get {func 943 shift 10000 flow 943 view 943} $mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# SCAN CONTROLS
if {$mode eq "func"} {
  # Functional mode runs with the chains closed and clock gates free.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  # Shift mode loads the chains with every clock gate open.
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
# The register files have a typical view only, so they carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# DRIVERS AND LOADS
# Timing views for the top are written without drivers, since a driver on the
# clock port would be counted into every arc.
if {$mode ne "view"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ENGINE PINS
# Both sides of every engine pin are registered, so each side owns half the period.
set half [expr {$core_period / 2.0}]
set outside [at_mean_arrival core_clk]

# line words from the distributor
set_input_delay {*}$outside -max $half [get_ports {in_valid in_sob in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_sob in_data[*]}]

# corrected words to the collector
set_output_delay {*}$outside -max $half [get_ports {out_valid out_sob out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_sob out_data[*]}]

# reset, configuration and statistics
set_input_delay {*}$outside -max $half [get_ports {core_rst_n cfg_passes[*] cfg_enable}]
set_input_delay {*}$outside -min 0 [get_ports {core_rst_n cfg_passes[*] cfg_enable}]
set_output_delay {*}$outside -max $half [get_ports {stat_corrected[*] stat_uncorrectable[*]}]
set_output_delay {*}$outside -min 0 [get_ports {stat_corrected[*] stat_uncorrectable[*]}]

# scan
set_input_delay {*}$outside -max $half [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$outside -max $half [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# LIBRARIES
# Macros come last, since the first file sets the time unit.
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library [concat $::env(CELL_LEF) $::env(SYNTH_MACRO_LEFS)]
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
# Registers keep their names and stored polarity, so that the sign-off RTL
# comparison and the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
foreach module $::env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top
set ::env(SDC_MODE) flow
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# MAPPING
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_netlist $out/1_synth.v

# REPORTS
report_results > $out/synth_results.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_checks -path_count 20 -format end > $out/synth_paths.rpt
report_checks -path_count 3 >> $out/synth_paths.rpt

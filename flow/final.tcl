source flow/load.tcl
read_db $::env(FINAL_DATABASE)
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers

# CHECKS
check_placement

# OUTPUTS
# The DEF and the netlist are written ahead of extraction, which drops the
# router's patches. As in the ECO revision, the kit's extraction rules have
# one corner, so every corner's SPEF holds the same wires under its own name.
# final.spef stays, since the routed views read it.
write_def $build/final.def
write_verilog $build/final.v
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/final.spef
foreach corner_name {slow fast typical} {
  file copy -force $build/final.spef $build/final_$corner_name.spef
}
read_spef $build/final.spef

# REPORT
report_checks -path_delay max -group_path_count 10 -format end > $build/final_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} >> $build/final_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $build/final_paths.rpt
report_checks -path_delay min -fields {slew cap fanout} >> $build/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/final_paths.rpt
report_design_area
foreach corner_name $corners {
  puts "REPORT $corner_name: mean insertion [format %.1f [mean_clock_arrival core_clk $corner_name]] ps"
  report_clock_latency -corner $corner_name
  report_clock_skew -corner $corner_name
}
puts "REPORT setup WNS [format %.1f [sta::worst_slack -max]] ps TNS [format %.1f [sta::total_negative_slack -max]] ps"
puts "REPORT hold WNS [format %.1f [sta::worst_slack -min]] ps TNS [format %.1f [sta::total_negative_slack -min]] ps"

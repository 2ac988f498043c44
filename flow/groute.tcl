source flow/load.tcl
read_db $build/9_cts.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $::env(PLACE_DONT_USE)

# GLOBAL ROUTE
# The route must close without overflow, so no congestion is allowed here.
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "REPORT before repair: setup WNS [format %.1f [sta::worst_slack -max]] ps hold WNS [format %.1f [sta::worst_slack -min]] ps"

# TIMING REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt
check_placement

# SETUP AFTER THE REROUTE
# The reroute around the hold buffers detours some nets in the top's crowded
# east margin, and a deframer output then read 160 ps short where repair had
# left it met. Setup is repaired once more on the new routes.
estimate_parasitics -global_routing
puts "REPORT after reroute: setup WNS [format %.1f [sta::worst_slack -max]] ps"
if {[sta::worst_slack -max] < $setup_margin} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/congestion_setup.rpt
  check_placement
}

# REPORT
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format end > $build/groute_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} >> $build/groute_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $build/groute_paths.rpt
report_checks -path_delay min -fields {slew cap fanout} >> $build/groute_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/groute_paths.rpt
report_design_area
puts "REPORT setup WNS [format %.1f [sta::worst_slack -max]] ps TNS [format %.1f [sta::total_negative_slack -max]] ps"
puts "REPORT hold WNS [format %.1f [sta::worst_slack -min]] ps TNS [format %.1f [sta::total_negative_slack -min]] ps"
write_db $build/10_groute.odb

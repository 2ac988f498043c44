source flow/load.tcl
read_db $build/6_taps.odb
read_sdc constraints/$level.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# LAYERS AND CELLS
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $::env(PLACE_DONT_USE)

# GLOBAL PLACEMENT
# Timing-driven, with the clock tree still ideal; ports are timed against
# the latency that the tree will add.
global_placement -timing_driven -routability_driven -virtual_cts -density $place_density

# REPORT
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end > $build/place_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} >> $build/place_paths.rpt
report_design_area
puts "REPORT setup WNS [format %.1f [sta::worst_slack -max]] ps TNS [format %.1f [sta::total_negative_slack -max]] ps"
write_db $build/7_place.odb

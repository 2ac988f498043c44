source flow/load.tcl
read_db $build/8_stitch.odb
set ::env(SDC_MODE) view
read_sdc constraints/$level.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers

# TIMING VIEW
# One corner in this session, so its clock-to-output is its own.
estimate_parasitics -placement
file mkdir $build/views
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib

# ABSTRACT
# Every layer the engine routes on is closed to the top, but for its pins.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}

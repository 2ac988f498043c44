source flow/load.tcl

# SOURCE
# The placed engine's views let the top start early. The routed ones carry
# the built tree and the extracted wires.
set routed [expr {[info exists ::env(VIEWS)] && $::env(VIEWS) eq "routed"}]
if {$routed} {
  read_db $::env(FINAL_DATABASE)
  set ::clock_tree_built 1
  set views $build/routed_views
} else {
  read_db $build/8_stitch.odb
  set views $build/views
}
set ::env(SDC_MODE) view
read_sdc constraints/$level.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers

# TIMING VIEW
# One corner in this session, so its clock-to-output is its own.
if {$routed} {
  read_spef $build/final.spef
} else {
  estimate_parasitics -placement
}
file mkdir $views
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# ABSTRACT
# Every layer the block routes on is closed to the level above, but for its pins.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

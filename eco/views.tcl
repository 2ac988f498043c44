source flow/load.tcl
read_db $::env(FINAL_DATABASE)
set ::clock_tree_built 1
set out $::env(OUT)
set views $out/views

# TIMING VIEW
# One corner in this session, so its clock-to-output is its own, and the
# constraints carry no driver, which would count into every arc.
set ::env(SDC_MODE) view
read_sdc eco/$level.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
read_spef $out/final_$corner.spef
file mkdir $views
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

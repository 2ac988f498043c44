source flow/load.tcl
read_db $build/10_groute.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $::env(PLACE_DONT_USE)

# START
# The route runs only on a layout that nearly meets setup at global route.
estimate_parasitics -global_routing
set worst [sta::worst_slack -max]
if {$worst < -$route_setup_miss} {
  error "setup misses by [format %.1f [expr {-$worst}]] ps at global route, over $route_setup_miss ps"
}

# DETAILED ROUTE
# A call that leaves markers is followed by up to two more, each going on
# from the wires of the last. The east edge's output registers crowd the
# router there, and one call can stop with a short or two still open.
proc router_markers {report_file} {
  if {![file exists $report_file]} {
    return 0
  }
  set report [open $report_file]
  set count [regexp -all {violation type} [read $report]]
  close $report
  return $count
}

lassign [split $routing_layers -] bottom_layer top_layer
set markers 1
for {set call 1} {$call <= 3 && $markers > 0} {incr call} {
  file delete $build/route_drc.rpt
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/route_drc.rpt -verbose 1
  set markers [router_markers $build/route_drc.rpt]
  puts "REPORT route call $call: $markers router markers"
}
puts "REPORT $markers router markers"
write_db $build/11_route.odb

# REPORT
# Extraction comes after the database is written, since it drops the
# router's patches.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
report_checks -path_delay max -group_path_count 10 -format end > $build/route_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} >> $build/route_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $build/route_paths.rpt
report_checks -path_delay min -fields {slew cap fanout} >> $build/route_paths.rpt
puts "REPORT setup WNS [format %.1f [sta::worst_slack -max]] ps TNS [format %.1f [sta::total_negative_slack -max]] ps"
puts "REPORT hold WNS [format %.1f [sta::worst_slack -min]] ps TNS [format %.1f [sta::total_negative_slack -min]] ps"

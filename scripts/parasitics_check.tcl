# PARASITICS CHECK
# A driver may lack parasitics only where its net loads nothing, such as the
# adders' spare carry outputs, the register files' unused bits and unused
# AHB inputs.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no driver counts"
}
set start [string first "unannotated drivers" $annotation]
set listed [string range $annotation $start [string first Found $annotation $start]-1]
set loaded_without 0
foreach line [lrange [split $listed \n] 1 end] {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name is neither a pin nor a port"
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr loaded_without
  }
}
judge parasitics_missing_$corner [expr {$loaded_without + $partial}] nets "" 0
inform parasitics_unannotated_$corner "$unannotated drivers without parasitics, $loaded_without of them with a load"

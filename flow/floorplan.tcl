source flow/load.tcl

# NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $level
read_sdc constraints/$level.sdc

# OUTLINE
set die [list 0 0 $die_width $die_height]
set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# SCAN FLOPS
# Every flop becomes the mux-D scan flop of the same drive. SDFH has the same
# D, CLK and QN as DFFHQN, so only the scan pins are new. Each flop is made
# again under its own name, since the masters differ in pin count. The enable
# joins scan_en now, so that placement and repair see its load. SI waits for
# the chains, which are stitched by location after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
      error "flop $master of [$inst getName] has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "REPORT $swapped flops swapped to scan flops"

# REPORT
set core_box [$block getCoreArea]
puts [format "REPORT core %.2f x %.2f um" [expr {[$core_box dx] / 1000.0}] [expr {[$core_box dy] / 1000.0}]]
write_db $build/2_floorplan.odb

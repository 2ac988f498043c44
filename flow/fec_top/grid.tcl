source flow/load.tcl
read_db $build/4_pins.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CHANNEL CELLS AND MESH
# Rails on M1 and M2 reach M5 straps in the channels. M6 and M7 straps run
# over the whole die, sparse enough to leave the spine bus its tracks over
# the engines, and the M8 and M9 mesh lies under the bumps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $channel_strap_pitch \
  -offset [expr {$channel_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's rules want wider cut spacing between M6 and M7, and between M8
# and M9, than the default via arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ENGINES
# Each engine's supply pins are its M5 straps; M6 drops onto them.
define_pdn_grid -macro -cells [list $engine_master] -name engines -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid engines -layers {M5 M6}

pdngen

# REPORT
foreach net {VDD VSS} {
  set layers [dict create]
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  puts "REPORT $net: [dict get $layers]"
}
write_db $build/5_grid.odb

source flow/load.tcl
read_db $build/4_pins.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2 join M5 straps, which are the engine's supply pins. The
# top drops onto them from M6 and M7, so nothing above M5 is drawn here.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# REGISTER FILES
# Their supply pins are M4 bars across the macro; the M5 straps cross them.
set bank_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend bank_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -macro -cells [lsort -unique $bank_masters] -name banks -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid banks -layers [list M4 $strap_layer]

pdngen

# REPORT
foreach net {VDD VSS} {
  set straps 0
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $strap_layer} {
        incr straps
      }
    }
  }
  puts "REPORT $net: $straps $strap_layer strap segments"
}
write_db $build/5_grid.odb

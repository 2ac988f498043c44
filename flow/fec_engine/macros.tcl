source flow/load.tcl
read_db $build/2_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set row_height 0.27

# Banks in the order of their index in the instance name.
proc banks_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [regsub -all {[^0-9]+} [$inst getName] " "] [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 2 }
}

# SYNDROME BANKS
# Four facing pairs along the north edge, pins toward each pair's own
# channel, where the read-modify-write units sit. Neighbouring pairs stand
# back to back and the outer banks are flush with the core, so every channel
# is one wide row piece that takes its own taps.
set syndrome_banks [banks_of $syndrome_bank_master]
if {[llength $syndrome_banks] != 8} {
  error "expected 8 syndrome banks, found [llength $syndrome_banks]"
}
set syndrome_master [[lindex $syndrome_banks 0] getMaster]
set syndrome_width [expr {[$syndrome_master getWidth] / 1000.0}]
set syndrome_height [expr {[$syndrome_master getHeight] / 1000.0}]
set pair_channel [expr {($core_right - $core_left - 8 * $syndrome_width) / 4.0}]
set syndrome_y [expr {$core_top - $syndrome_height}]
foreach {west_bank east_bank} $syndrome_banks pair {0 1 2 3} {
  set pair_left [expr {$core_left + $pair * (2 * $syndrome_width + $pair_channel)}]
  place_macro -macro_name [$west_bank getName] -orientation MY \
    -location [list [format %.3f $pair_left] [format %.3f $syndrome_y]]
  place_macro -macro_name [$east_bank getName] -orientation R0 \
    -location [list [format %.3f [expr {$pair_left + $syndrome_width + $pair_channel}]] [format %.3f $syndrome_y]]
}

# DATA BANKS
# Two stacks of two on the west and east edges, pins facing inward. The
# stacks are centred between the spine edge and the syndrome row, on row
# boundaries.
set data_banks [banks_of $data_bank_master]
if {[llength $data_banks] != 4} {
  error "expected 4 data banks, found [llength $data_banks]"
}
set data_master [[lindex $data_banks 0] getMaster]
set data_width [expr {[$data_master getWidth] / 1000.0}]
set data_height [expr {[$data_master getHeight] / 1000.0}]
set free_height [expr {$syndrome_y - $core_bottom}]
set stack_rows [expr {int(($free_height - 2 * $data_height) / 2.0 / $row_height)}]
set stack_bottom [expr {$core_bottom + $stack_rows * $row_height}]
foreach bank $data_banks slot {0 1 2 3} {
  set y [expr {$stack_bottom + ($slot % 2) * $data_height}]
  if {$slot < 2} {
    place_macro -macro_name [$bank getName] -orientation MY -location [list $core_left [format %.3f $y]]
  } else {
    place_macro -macro_name [$bank getName] -orientation R0 \
      -location [list [format %.3f [expr {$core_right - $data_width}]] [format %.3f $y]]
  }
}

# KEEP-OUT
# Rows stop a halo short of every bank, which leaves room for pin access.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# REPORT
foreach inst [concat $data_banks $syndrome_banks] {
  set box [$inst getBBox]
  puts [format "REPORT %-40s %s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
write_db $build/3_macros.odb

source flow/load.tcl
read_db $build/3_macros.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2000.0}]
set edge_y [expr {[$die yMin] / 1000.0}]

# Ports of a bus in bit order, scalars as given.
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        regexp {\[([0-9]+)\]$} $name -> index
        lappend bits [list [expr {[info exists index] ? $index : 0}] $name]
        unset -nocomplain index
      }
    }
    if {![llength $bits]} {
      error "no port matches $pattern"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

proc place_row {names start step} {
  global pin_layer edge_y
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list [format %.3f $x] $edge_y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# SPINE EDGE
# Every pin is on the south edge. Line words come in on the west half and
# corrected words leave on the east half, as the spine carries them from west
# to east in both rows of the top. The clock is at the centre, with reset,
# configuration, statistics and scan beside it.
set middle [ports_of {core_rst_n cfg_enable cfg_passes* scan_en scan_mode scan_in* core_clk scan_out* stat_corrected* stat_uncorrectable*}]
set clock_slot [lsearch $middle core_clk]
place_row $middle [expr {$centre - $clock_slot * $pin_pitch}] $pin_pitch

set west_end [expr {$centre - ($clock_slot + 2) * $pin_pitch}]
place_row [ports_of {in_valid in_sob in_data*}] $west_end -$pin_pitch

set east_start [expr {$centre + ([llength $middle] - $clock_slot + 1) * $pin_pitch}]
place_row [ports_of {out_valid out_sob out_data*}] $east_start $pin_pitch

# REPORT
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
puts "REPORT $placed of [llength [$block getBTerms]] pins placed on the $pin_edge edge"
write_db $build/4_pins.odb

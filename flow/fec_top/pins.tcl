source flow/load.tcl
read_db $build/3_macros.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / 1000.0}]

proc place_column {names layer x top step} {
  set y $top
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x [format %.3f $y]] -force_to_die_boundary
    set y [expr {$y - $step}]
  }
}

proc place_row {names layer start step} {
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list [format %.3f $x] 0] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

proc bus_bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    if {[[ord::get_db_block] findBTerm "$bus\[$bit\]"] eq "NULL"} {
      error "no port $bus\[$bit\]"
    }
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# ENGINE COLUMNS
# Lanes follow the engines: lane k feeds engine k, wherever it stands.
set upper {}
set lower {}
set spine_bottom 0
set spine_top $die_right
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $engine_master} {
    continue
  }
  regexp {([0-9]+)$} [$inst getName] -> lane
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend upper [list [$box xMin] $lane]
    set spine_top [expr {min($spine_top, [$box yMin] / 1000.0)}]
  } else {
    lappend lower [list [$box xMin] $lane]
    set spine_bottom [expr {max($spine_bottom, [$box yMax] / 1000.0)}]
  }
}
set upper [lmap entry [lsort -integer -index 0 $upper] { lindex $entry 1 }]
set lower [lmap entry [lsort -integer -index 0 $lower] { lindex $entry 1 }]
set spine [expr {($spine_top + $spine_bottom) / 2.0}]

# LINE INPUT
# On the west edge, centred on the spine. From north to south the lanes of
# the upper row come first, the westmost outside, then those of the lower row
# in the mirror order. Each lane leaves the bus at its own column without
# crossing the lanes that go on east.
set line_lanes [concat $upper [lreverse $lower]]
set line_pins {}
foreach lane [lrange $line_lanes 0 3] {
  lappend line_pins {*}[bus_bits line_data [expr {64 * $lane}] [expr {64 * $lane + 63}]]
}
lappend line_pins line_valid line_sob
foreach lane [lrange $line_lanes 4 7] {
  lappend line_pins {*}[bus_bits line_data [expr {64 * $lane}] [expr {64 * $lane + 63}]]
}
set north [expr {$spine + ([llength $line_pins] - 1) / 2.0 * $line_pitch}]
place_column $line_pins $line_layer 0 $north $line_pitch

# DEFRAMER OUTPUT
# On the east edge. The collector gathers the lanes eastward, so the eastmost
# columns are outside.
set output_lanes [concat [lreverse $upper] $lower]
set output_pins {}
foreach lane [lrange $output_lanes 0 3] {
  lappend output_pins {*}[bus_bits dfr_data [expr {64 * $lane}] [expr {64 * $lane + 63}]]
}
lappend output_pins dfr_valid dfr_sob
foreach lane [lrange $output_lanes 4 7] {
  lappend output_pins {*}[bus_bits dfr_data [expr {64 * $lane}] [expr {64 * $lane + 63}]]
}
place_column $output_pins $line_layer $die_right $north $line_pitch

# CORE CLOCK AND RESET
# At the southwest corner, where the clock generator sits.
place_row {core_clk core_rst_n} $south_layer 2.0 [expr {4 * $south_pitch}]

# AHB
# Below the middle channel, with fabric_clk in the middle of the group.
set ahb_inputs [concat [bus_bits ahb_hwdata 0 31] [bus_bits ahb_haddr 0 11] \
  [bus_bits ahb_hsize 0 2] [bus_bits ahb_htrans 0 1] ahb_hwrite ahb_hsel ahb_hready ahb_hresetn]
set ahb_outputs [concat ahb_hreadyout ahb_hresp ahb_irq [bus_bits ahb_hrdata 0 31]]
set west_box [[$block findInst u_engine_[lindex $lower 1]] getBBox]
set east_box [[$block findInst u_engine_[lindex $lower 2]] getBBox]
set middle [expr {([$west_box xMax] + [$east_box xMin]) / 2000.0}]
place_row [concat [lreverse $ahb_inputs] fabric_clk $ahb_outputs] $south_layer \
  [expr {$middle - [llength $ahb_inputs] * $south_pitch}] $south_pitch

# SCAN
# East of the AHB group.
set scan_pins [concat scan_en scan_mode [bus_bits scan_in 0 35] [bus_bits scan_out 0 35]]
place_row $scan_pins $south_layer [expr {$middle + ([llength $ahb_outputs] + 16) * $south_pitch}] $south_pitch

# REPORT
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
puts "REPORT $placed of [llength [$block getBTerms]] pins placed, spine at y [format %.2f $spine] um, middle channel at x [format %.2f $middle] um"
write_db $build/4_pins.odb

source scripts/judge.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne "fec_engine"} {
  error "$::env(DATABASE) holds [$block getName], not fec_engine"
}
set micron [$block getDbUnitsPerMicron]

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $micron}]
set die_height [expr {double([$die dy]) / $micron}]
set core_width [expr {double([$core dx]) / $micron}]
set core_height [expr {double([$core dy]) / $micron}]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0} {
  error "the core area of $::env(DATABASE) is empty"
}
inform engine_die [format "%.2f x %.2f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
inform engine_core [format "%.2f x %.2f um, %.1f um2" $core_width $core_height $core_area]

# UTILIZATION
# Standard cells, taps among them, and the register files over the core area.
# Fillers fill what is left, so they are not counted.
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} continue
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[string match CORE* $type]} {
    set cell_area [expr {$cell_area + $area}]
  } else {
    error "[$inst getName] is a $type, neither a standard cell nor a macro"
  }
}
if {$macros != 12} {
  error "expected 12 register files in the engine, found $macros"
}

# The specification gives 52% as a value, not a limit. The outline was sized
# for 8 to 24% growth of the cells, a range that moves the utilization of a
# fixed outline by about 5 points, so we accept 2 points either way. The band
# is ours, not the specification's.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
judge engine_utilization [format %.2f $utilization] % 50 54
inform engine_utilization_parts [format "cells %.1f um2 and register files %.1f um2 over %.1f um2 of core; band of 2 points is ours" \
  $cell_area $macro_area $core_area]

# OUTLINE AT 52%
# A square core for the routed area at 52%, rounded to whole rows, and the
# die with the margin it has now.
set row [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $micron}]
set side [expr {round(sqrt(($cell_area + $macro_area) / 0.52) / $row) * $row}]
set margin [expr {$die_width - $core_width}]
inform engine_outline_at_52 [format "core %.2f x %.2f um, die %.2f x %.2f um" $side $side \
  [expr {$side + $margin}] [expr {$side + $margin}]]

finish

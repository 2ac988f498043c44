source flow/load.tcl
read_db $build/2_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / 1000.0}]
set row_height 0.27

# ENGINES
# Engine k stands in column k/2, the even ones above the spine with pins
# south (R0) and the odd ones below it with pins north (MX), so that each
# column takes two neighbouring lanes off the spine.
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $engine_master} {
    regexp {([0-9]+)$} [$inst getName] -> index
    lappend engines [list $index $inst]
  }
}
set engines [lsort -integer -index 0 $engines]
if {[llength $engines] != 8} {
  error "expected 8 engines, found [llength $engines]"
}
set master [[lindex $engines 0 1] getMaster]
set engine_width [expr {[$master getWidth] / 1000.0}]
set engine_height [expr {[$master getHeight] / 1000.0}]

set row_width [expr {4 * $engine_width + 3 * $engine_gap}]
set west [expr {round(($die_width - $row_width) / 2.0 / $engine_grid) * $engine_grid}]
set margin [expr {($die_height - 2 * $engine_height - $spine_height) / 2.0}]
set lower [expr {$core_bottom + round(($margin - $core_bottom) / $row_height) * $row_height}]
set upper [expr {$lower + $engine_height + $spine_height}]

foreach entry $engines {
  lassign $entry index inst
  set column [expr {$index / 2}]
  set x [format %.3f [expr {$west + $column * ($engine_width + $engine_gap)}]]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x [format %.3f $upper]] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [format %.3f $lower]] -orientation MX
  }
}

# KEEP-OUT
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# REGIONS
# The line input registers stand in the west margin and the output
# registers in the east margin, next to their pins. Each region is a fence
# that other cells stay out of, so it holds registers that have no logic of
# their own beside them. The register file finds the spine's centre and the
# middle channel's south end by its connections alone.
proc region {name boxes patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * 1000)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    error "region $name holds no register"
  }
  puts "REPORT region $name: $members registers"
}

set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set row_east [expr {$west + $row_width}]

region line_input [list [list [expr {[$core xMin] / 1000.0}] $core_bottom [expr {$west - $macro_halo}] $core_top]] \
  {u_distributor.west_*}
region deframer_output [list [list [expr {$row_east + $macro_halo}] $core_bottom $core_right $core_top]] \
  {u_collector.dfr_*}

# REPORT
foreach entry $engines {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  puts [format "REPORT %-12s %s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
puts [format "REPORT west margin %.3f um, east margin %.3f um, spine %.3f um" \
  $west [expr {$die_width - $west - $row_width}] $spine_height]
write_db $build/3_macros.odb

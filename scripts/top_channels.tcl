source scripts/judge.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne "fec_top"} {
  error "$::env(DATABASE) holds [$block getName], not fec_top"
}
set micron [$block getDbUnitsPerMicron]

# ENGINES
# Eight placed engines in two rows of four, each row with one y and the
# columns with the same four x.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fec_engine"} {
    if {![$inst isPlaced]} {
      error "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $boxes] != 8} {
  error "expected 8 engines in $::env(DATABASE), found [llength $boxes]"
}
set columns [lsort -integer -unique [lmap box $boxes { lindex $box 0 }]]
set rows [lsort -integer -unique [lmap box $boxes { lindex $box 1 }]]
if {[llength $columns] != 4 || [llength $rows] != 2} {
  error "the engines stand in [llength $rows] rows and [llength $columns] columns, not 2 and 4"
}
set width [expr {[lindex $boxes 0 2] - [lindex $boxes 0 0]}]
set height [expr {[lindex $boxes 0 3] - [lindex $boxes 0 1]}]
foreach box $boxes {
  if {[lindex $box 2] - [lindex $box 0] != $width || [lindex $box 3] - [lindex $box 1] != $height} {
    error "the engines differ in size"
  }
}

# CHANNELS
# The gaps along a row, from the west edge over the four columns to the east
# edge, and across the rows, from the south edge over the spine to the north
# edge. Each is at most 12 um. The margins are measured to the core edge and
# to the die edge, which is the wider.
set core [$block getCoreArea]
set die [$block getDieArea]
set names_x {west_margin channel_1 channel_2 channel_3 east_margin}
set names_y {south_margin spine north_margin}
foreach {edge area} [list core $core die $die] {
  set edges_x [list [$area xMin]]
  foreach x $columns {
    lappend edges_x $x [expr {$x + $width}]
  }
  lappend edges_x [$area xMax]
  set edges_y [list [$area yMin]]
  foreach y $rows {
    lappend edges_y $y [expr {$y + $height}]
  }
  lappend edges_y [$area yMax]

  foreach names [list $names_x $names_y] edges [list $edges_x $edges_y] {
    foreach name $names {low high} $edges {
      if {[string match *margin $name]} {
        set name ${name}_to_$edge
      } elseif {$edge eq "die"} {
        continue
      }
      judge ${name}_width [format %.3f [expr {double($high - $low) / $micron}]] um 0 12
    }
  }
}

# DIE ASPECT
inform die [format "%.3f x %.3f um" [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]]
judge die_aspect [format %.4f [expr {double([$die dx]) / [$die dy]}]] "" 1.98 2.02

finish

source flow/load.tcl
read_db $build/5_grid.odb

set block [ord::get_db_block]

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SHORT ROW PIECES
# The tap command skips row pieces shorter than 14 um, such as those between
# banks and in the channels of the top. Each such piece gets one tap at its
# west end, which covers the whole piece, unless it already holds one.
set tap_cell [[ord::get_db] findMaster $tap_master]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_cell} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set short_pieces 0
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= $short_row * 1000} {
    continue
  }
  incr short_pieces
  set covered 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
      }
    }
  }
  if {$covered} {
    continue
  }
  set tap [odb::dbInst_create $block $tap_cell "TAP_SHORT_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus FIXED
  incr added
}
global_connect
puts "REPORT short row pieces: $short_pieces, taps added: $added"

# REPORT
set taps 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_cell} {
    incr taps
  }
}
puts "REPORT $taps tap and end cells in [llength [$block getRows]] row pieces"
write_db $build/6_taps.odb

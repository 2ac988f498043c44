source flow/load.tcl
set database $build/8_stitch.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  expr {$value / 1000.0}
}

proc judge {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Which edge of the die a pin's shape touches.
proc pin_edge {bterm} {
  global die
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] == [$die yMin]} { return south }
      if {[$box yMax] == [$die yMax]} { return north }
      if {[$box xMin] == [$die xMin]} { return west }
      if {[$box xMax] == [$die xMax]} { return east }
    }
  }
  return none
}

# UTILIZATION
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
if {[info exists utilization_max]} {
  judge [expr {$utilization <= $utilization_max}] [format "utilization %.3f, at most %.2f" $utilization $utilization_max]
} else {
  puts [format "NOTE utilization %.3f" $utilization]
}

# KEEP-OUTS
# No row may reach into a macro's halo, so no cell stands there.
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * 1000) - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo &&
        [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
}
judge [expr {$intruders == 0}] "no row within $macro_halo um of a macro ($intruders found)"

# TAPS
set tap_cell [[ord::get_db] findMaster $tap_master]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_cell} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set untapped 0
set short_pieces 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < $short_row * 1000} {
    incr short_pieces
  }
  set covered 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {!$covered} {
    incr untapped
  }
}
judge [expr {$untapped == 0}] "every row piece holds a tap ($short_pieces under $short_row um, $untapped without)"

# SCAN FLOPS
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain
  }
}
judge [expr {$plain == 0}] "every flop is a scan flop ($plain plain flops)"

# CHAINS
# Each chain is followed from its scan_in port through SI and QN, and the
# buffers that repair put in, to its scan_out port. It must hold flops of
# one clock only.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
          set input [$driver findITerm CLK]
        }
        set next [$input getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

set chained 0
set chain_count 0
dict for {clock chains} $scan_chains {
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set ended 0
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
      if {[[$block findBTerm "scan_out\[$chain\]"] getNet] eq $net} {
        set ended 1
        break
      }
      set next "NULL"
      set nets [list $net]
      for {set i 0} {$i < [llength $nets] && $i < 64} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
          set cell [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend clocks [clock_port $cell]
            set next [[$cell findITerm QN] getNet]
            incr length
          } elseif {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]] && [$iterm isInputSignal]} {
            lappend nets [[$cell findITerm Y] getNet]
          }
        }
        if {$next ne "NULL"} {
          break
        }
      }
      if {$next eq "NULL"} {
        set ended [expr {[[$block findBTerm "scan_out\[$chain\]"] getNet] in $nets}]
        break
      }
      set net $next
    }
    set clocks [lsort -unique $clocks]
    judge [expr {$ended && $length > 0 && $clocks eq [list $clock]}] \
      "chain $chain: $length flops on [join $clocks {, }], ends at scan_out\[$chain\]"
    incr chained $length
    incr chain_count
  }
}
judge [expr {$chained == [llength $scan_flops]}] "$chain_count chains hold all [llength $scan_flops] scan flops ($chained chained)"

# ROUTING LAYERS
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(M[0-9])"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(M[0-9])"} $limits -> top_supply_layer
set highest [lindex [split $routing_layers -] 1]
judge [expr {[string range $highest 1 end] <= [string range $top_layer 1 end]}] \
  "signal routing up to $highest, limit $top_layer"
set highest_supply 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        regexp {M([0-9])} [[$box getTechLayer] getName] -> metal
        set highest_supply [expr {max($highest_supply, $metal)}]
      }
    }
  }
}
judge [expr {$highest_supply <= [string range $top_supply_layer 1 end]}] \
  "supply grid up to M$highest_supply, limit $top_supply_layer"

# LEVEL TARGETS
if {$level eq "fec_engine"} {

  # every pin on the spine edge
  set off_edge {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[pin_edge $bterm] ne $pin_edge} {
      lappend off_edge [$bterm getName]
    }
  }
  judge [expr {![llength $off_edge]}] "all signal pins on the $pin_edge edge ([llength $off_edge] off it)"
  foreach bterm [list [$block findBTerm VDD] [$block findBTerm VSS]] {
    set layers {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    judge [expr {[lsort -unique $layers] eq [list $strap_layer]}] "[$bterm getName] pins on [lsort -unique $layers]"
  }

  # data banks against the west and east edges, pins inward
  foreach inst [macros_of $data_bank_master] {
    set box [$inst getBBox]
    set west [expr {[$box xMin] <= [$core xMin]}]
    set east [expr {[$box xMax] >= [$core xMax]}]
    set orient [$inst getOrient]
    judge [expr {($west && $orient eq "MY") || ($east && $orient eq "R0")}] \
      "data bank [$inst getName] flush [expr {$west ? "west" : ($east ? "east" : "with no edge")}], $orient"
  }

  # syndrome banks in facing pairs along the north edge
  set banks {}
  foreach inst [macros_of $syndrome_bank_master] {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
  set slot 0
  foreach entry [lsort -integer -index 0 $banks] {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    set facing [expr {$slot % 2 ? "R0" : "MY"}]
    judge [expr {[$box yMax] >= [$core yMax] && [$inst getOrient] eq $facing}] \
      "syndrome bank [$inst getName] on the north edge, [$inst getOrient] (pair [expr {$slot / 2}])"
    incr slot
  }
} else {

  # outline
  set aspect [expr {double([$die dx]) / [$die dy]}]
  lassign $aspect_range low high
  judge [expr {$aspect >= $low && $aspect <= $high}] [format "die %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]

  # engines in two rows along the spine, pins toward it
  set upper {}
  set lower {}
  foreach inst [macros_of $engine_master] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      lappend upper [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[$inst getOrient] eq "MX"} {
      lappend lower [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  judge [expr {[llength $upper] == 4 && [llength $lower] == 4}] \
    "[llength $upper] engines R0 above the spine, [llength $lower] MX below it"

  # channels: between engines, to the die edges and the spine
  set widest 0
  foreach row [list [lsort -integer -index 0 $upper] [lsort -integer -index 0 $lower]] {
    set widest [expr {max($widest, [lindex $row 0 0] - [$die xMin], [$die xMax] - [lindex $row end 2])}]
    for {set i 1} {$i < [llength $row]} {incr i} {
      set widest [expr {max($widest, [lindex $row $i 0] - [lindex $row [expr {$i - 1}] 2])}]
    }
  }
  set spine [expr {[tcl::mathfunc::min {*}[lmap box $upper { lindex $box 1 }]] - [tcl::mathfunc::max {*}[lmap box $lower { lindex $box 3 }]]}]
  set widest [expr {max($widest, $spine,
    [$die yMax] - [tcl::mathfunc::max {*}[lmap box $upper { lindex $box 3 }]],
    [tcl::mathfunc::min {*}[lmap box $lower { lindex $box 1 }]] - [$die yMin])}]
  judge [expr {$widest <= $channel_max * 1000}] [format "widest channel %.3f um, spine %.3f um" [um $widest] [um $spine]]

  # pin sides
  set sides {line_* west dfr_* east ahb_* south scan_* south fabric_clk south core_clk south core_rst_n south}
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach {pattern side} $sides {
      if {[string match $pattern $name] && [pin_edge $bterm] ne $side} {
        lappend misplaced $name
      }
    }
  }
  judge [expr {![llength $misplaced]}] "pins on their edges ([llength $misplaced] misplaced)"
  foreach name {core_clk core_rst_n} {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    judge [expr {[$box xMin] - [$die xMin] <= $clock_corner_reach * 1000}] \
      "$name within $clock_corner_reach um of the southwest corner"
  }
}

if {$failures} {
  error "$failures floorplan and scan checks failed"
}
puts "all floorplan and scan checks passed"

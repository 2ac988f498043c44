source flow/load.tcl
read_db $build/7_place.odb
read_sdc constraints/$level.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $::env(PLACE_DONT_USE)

set block [ord::get_db_block]

# The port or flop output at the root of a net, through buffers, inverters
# and clock gates.
proc net_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {none ""}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set input [$inst findITerm A]
    } elseif {[regexp {^ICG} $master]} {
      set input [$inst findITerm CLK]
    } else {
      return [list cell [$inst getName]]
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return {none ""}
    }
  }
  return {none ""}
}

proc net_of_pin {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS BY CLOCK
set flops_by_clock [dict create]
set flop_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [net_root [[$inst findITerm CLK] getNet]] kind root
  if {$kind ne "port"} {
    error "scan flop [$inst getName] has no clock port at the root of its clock"
  }
  dict lappend flops_by_clock $root $inst
  dict set flop_clock [$inst getName] $root
}

# First stages of synchronizers take data from another clock or from an
# asynchronous input. A chain must not end on one, since its scan output
# would then read the first stage beside the second.
proc first_stage {inst clock} {
  global flop_clock asynchronous_inputs
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  lassign [net_root $net] kind root
  if {$kind eq "port"} {
    return [expr {$root in $asynchronous_inputs}]
  }
  if {$kind eq "cell" && [dict exists $flop_clock $root]} {
    return [expr {[dict get $flop_clock $root] ne $clock}]
  }
  return 0
}

# CHAINS BY LOCATION
# Flops are taken in a serpentine over horizontal strips and cut into chains
# of equal length, so each chain covers one compact part of its clock's flops.
set chain_report {}
dict for {clock chains} $scan_chains {
  if {![dict exists $flops_by_clock $clock]} {
    error "no scan flops on $clock"
  }
  set ordered {}
  foreach inst [dict get $flops_by_clock $clock] {
    lassign [$inst getLocation] x y
    set strip [expr {int($y / ($scan_strip * 1000))}]
    set key [expr {$strip % 2 ? -$x : $x}]
    lappend ordered [list $strip $key $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $entry 2 }]
  set count [llength $chains]
  set total [llength $ordered]
  foreach chain $chains index [lsearch -all $chains *] {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    if {[first_stage [lindex $members end] $clock]} {
      set last_free [llength $members]
      while {[incr last_free -1] >= 0 && [first_stage [lindex $members $last_free] $clock]} {}
      if {$last_free < 0} {
        error "chain $chain holds only first stages of synchronizers"
      }
      set moved [lindex $members $last_free]
      set members [lreplace $members $last_free $last_free]
      lappend members $moved
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "no scan port for chain $chain"
    }
    set source [$scan_in getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $source
    }
    set position 0
    foreach inst $members {
      [$inst findITerm SI] connect $source
      set source [net_of_pin [$inst findITerm QN] "scan_chain_${chain}_[incr position]"]
    }

    # The scan output leaves its tie cell for the last flop's output.
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
    }
    $scan_out connect $source
    lappend chain_report [list $chain $clock [llength $members]]
  }
}

# Tie cells and port buffers that the scan outputs left behind.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        lappend outputs $net
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      foreach net $outputs {
        odb::dbNet_destroy $net
      }
      set removed 1
    }
  }
}

set first_stages 0
dict for {clock flops} $flops_by_clock {
  foreach inst $flops {
    incr first_stages [first_stage $inst $clock]
  }
}
puts "REPORT $first_stages synchronizer first stages, none at a chain end"
foreach entry $chain_report {
  lassign $entry chain clock length
  puts "REPORT scan chain $chain on $clock: $length flops"
}

# LEGAL PLACEMENT
# Scan enable and the other wide nets get their buffer trees here.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# REPORT
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end > $build/stitch_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} >> $build/stitch_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $build/stitch_paths.rpt
report_design_area
puts "REPORT setup WNS [format %.1f [sta::worst_slack -max]] ps TNS [format %.1f [sta::total_negative_slack -max]] ps"
write_db $build/8_stitch.odb
write_def $build/8_stitch.def
write_verilog $build/8_stitch.v

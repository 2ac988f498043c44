source flow/load.tcl
read_db $build/12_fill.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc slew_drivers {} {
  set block [ord::get_db_block]
  set drivers {}
  foreach pin [slew_violators] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "no pin $pin in the database"
    }
    foreach member [[$iterm getNet] getITerms] {
      if {[$member isOutputSignal]} {
        lappend drivers [[$member getInst] getName]
      }
    }
  }
  return [lsort -unique $drivers]
}

# The next drive strength of the same function and flavour, or nothing.
proc stronger_master {master} {
  if {![regexp {^(.+)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> function strength fast flavour]} {
    return ""
  }
  set best ""
  set best_strength 0
  foreach candidate [get_lib_cells ${function}x*_$flavour] {
    set name [get_name $candidate]
    set barred 0
    foreach pattern $::env(PLACE_DONT_USE) {
      incr barred [string match $pattern $name]
    }
    if {$barred} {
      continue
    }
    if {![regexp "^[string map {+ \\+} $function]x(\\d+)f?_$flavour\$" $name -> size]} {
      continue
    }
    if {$size > $strength && ($best eq "" || $size < $best_strength)} {
      set best $name
      set best_strength $size
    }
  }
  return $best
}

# SLEW ON THE ROUTED WIRES
# Detours in the routed collector leave a few drivers over the slew limit
# that global route did not see. Each such driver goes up one drive strength
# at a time, with the extracted wires, until none is over.
# A faster threshold of the same cell keeps its footprint and pins, so the
# routed wires stay as they are. Only a driver with no faster threshold left
# is upsized, which moves pins and needs a reroute.
proc faster_flavour {master} {
  if {![regexp {^(.+_ASAP7_75t_)([A-Z]+)$} $master -> stem flavour]} {
    return ""
  }
  set faster [dict create R L L SL]
  if {![dict exists $faster $flavour]} {
    return ""
  }
  set name $stem[dict get $faster $flavour]
  foreach pattern $::env(PLACE_DONT_USE) {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

extract_parasitics -ext_model_file $rules
write_spef $build/eco.spef
read_spef $build/eco.spef
set changed {}
for {set round 1} {$round <= 3} {incr round} {
  set drivers [slew_drivers]
  puts "REPORT round $round: [llength $drivers] drivers over the slew limit"
  if {[llength $drivers] == 0} {
    break
  }
  foreach name $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set stronger [faster_flavour $master]
    if {$stronger eq ""} {
      set stronger [stronger_master $master]
    }
    if {$stronger eq ""} {
      error "no stronger cell than $master for $name"
    }
    puts "REPORT $name: $master to $stronger"
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    lappend changed $name
  }
}
if {[llength [slew_drivers]] > 0} {
  error "drivers still over the slew limit after three rounds: [slew_drivers]"
}

# SETUP ON THE ROUTED WIRES
# The deframer outputs leave from the crowded east margin, where the
# reroute after hold repair detours some of them, so a few read slower
# routed than at global route. Every gate on a path that misses the setup
# margin goes up one drive strength, registers and the clock tree aside.
proc setup_gates {margin} {
  set block [ord::get_db_block]
  set gates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      set iterm [$block findITerm [get_full_name $pin]]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      lappend gates [$inst getName]
    }
  }
  return [lsort -unique $gates]
}

for {set round 1} {$round <= 3} {incr round} {
  set gates [setup_gates $setup_margin]
  puts "REPORT setup round $round: worst slack [format %.1f [sta::worst_slack -max]] ps, [llength $gates] gates on paths under $setup_margin ps"
  set sized 0
  foreach name $gates {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set stronger [stronger_master $master]
    if {$stronger eq ""} {
      continue
    }
    puts "REPORT $name: $master to $stronger"
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    lappend changed $name
    incr sized
  }
  if {$sized == 0} {
    break
  }
}
puts "REPORT setup after sizing: worst slack [format %.1f [sta::worst_slack -max]] ps"

# The sizes go to a file, and a fresh session applies them, since
# extraction has dropped the router's patches from this one.
set out [open $build/eco_sizes.txt w]
foreach name [lsort -unique $changed] {
  puts $out "$name [[[$block findInst $name] getMaster] getName]"
}
close $out


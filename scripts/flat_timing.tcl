source scripts/judge.tcl
source scripts/flat_load.tcl

set mode $::env(SDC_MODE)

# SLACK
foreach {check side} {setup max hold min} {
  judge ${check}_wns_${mode}_$corner [format %.2f [sta::worst_slack -$side]] ps 0 ""
  judge ${check}_tns_${mode}_$corner [format %.2f [sta::total_negative_slack -$side]] ps 0 ""
}

# WORST PATHS
set report $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins} > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins} >> $report

# Paths across the engine pins, which neither level times with real paths on
# both sides.
set engine_pins [get_pins u_engine_*/*]
report_checks -path_delay max -through $engine_pins -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins} >> $report
report_checks -path_delay min -through $engine_pins -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins} >> $report

# CLOCK INSERTION AND SKEW
# Measured in functional mode only, since shift mode times the same tree. The
# late arrival at each flop's clock pin carries the 5% late derate, as the
# insertion budget does, and skew is the spread of those arrivals. The
# register files' clock pins are no flops and are listed apart.
if {$mode eq "func"} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set rising [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    if {[llength $rising] != [llength [all_registers -clock $clock -clock_pins]]} {
      error "$name has registers that are not rising-edge flops"
    }
    array unset late
    foreach pin $rising {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      set pin_name [get_full_name $pin]
      if {[string match fakeregfile_* $master]} {
        set group register_files
      } elseif {[string match u_engine_* $pin_name]} {
        set group engines
      } else {
        set group top
      }
      lappend late($group) [get_property $pin arrival_max_rise]
    }
    if {![info exists late(top)]} {
      error "$name reaches no flop of the top"
    }

    set flops [concat $late(top) [expr {[info exists late(engines)] ? $late(engines) : {}}]]
    set latest [tcl::mathfunc::max {*}$flops]
    set earliest [tcl::mathfunc::min {*}$flops]
    judge insertion_${name}_$corner [format %.1f $latest] ps "" 595
    judge skew_${name}_$corner [format %.1f [expr {$latest - $earliest}]] ps "" 100
    foreach group {top engines register_files} {
      if {[info exists late($group)]} {
        inform ${group}_${name}_$corner [format "%d clock pins, late arrival %.1f to %.1f ps" \
          [llength $late($group)] [tcl::mathfunc::min {*}$late($group)] [tcl::mathfunc::max {*}$late($group)]]
      }
    }
  }
}

finish

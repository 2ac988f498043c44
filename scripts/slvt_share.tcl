source scripts/judge.tcl

set level $::env(LEVEL)
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(DATABASE) holds [$block getName], not $level"
}

# CELLS BY THRESHOLD VOLTAGE
# Standard cells are counted by the suffix of their master (_R, _L, _SL).
# Physical-only cells, with no signal pin (fillers and taps), are left out,
# and so are macros. Tie cells count, since they are logic cells.
set counts [dict create R 0 L 0 SL 0]
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signals 0
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    error "standard cell [$inst getName] has master [$master getName], of no known threshold voltage"
  }
  dict incr counts $flavour
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
if {!$cells} {
  error "$::env(DATABASE) holds no standard cell"
}
judge slvt_share_$level [format %.2f [expr {100.0 * [dict get $counts SL] / $cells}]] % "" 25
inform cells_$level "[dict get $counts SL] SLVT, [dict get $counts L] LVT and [dict get $counts R] RVT of $cells cells; $physical fillers and taps left out"

finish

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level/settings.tcl

# LIBRARIES
set corner_libs [dict create slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS) typical $::env(TYPICAL_LIBS)]
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  if {$corner ne "slow" && [string match *_slow.lib $lib]} {
    set lib [string map [list _slow.lib _$corner.lib] $lib]
  }
  read_liberty $lib
}

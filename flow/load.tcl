set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level/settings.tcl

# LIBRARIES
# A session reads one corner, or with CORNERS several, each under its own name
# so that repair sees setup at the slow corner and hold at the fast one.
set corner_libs [dict create slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS) typical $::env(TYPICAL_LIBS)]
set corners slow
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
set corner [lindex $corners 0]
set scene {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner_name $corners {
  if {[llength $corners] > 1} {
    set scene [list -corner $corner_name]
  }
  foreach lib [dict get $corner_libs $corner_name] {
    read_liberty {*}$scene $lib
  }
  foreach lib $::env(MACRO_LIBS) {
    if {$corner_name ne "slow" && [string match *_slow.lib $lib]} {
      set lib [string map [list _slow.lib _$corner_name.lib] $lib]
    }
    read_liberty {*}$scene $lib
  }
}

# RESULT LINES
# One line per figure: verdict, name, value and target. A value that is not a
# number fails, so a figure that could not be read never passes.
set judged 0
set missed 0

proc judge {figure value unit low high} {
  global judged missed
  incr judged
  set met [string is double -strict $value]
  if {$met && $low ne ""} {
    set met [expr {$value >= $low}]
  }
  if {$met && $high ne ""} {
    set met [expr {$value <= $high}]
  }
  if {$low eq ""} {
    set target "at most $high"
  } elseif {$high eq ""} {
    set target "at least $low"
  } else {
    set target "$low to $high"
  }
  if {!$met} {
    incr missed
  }
  puts [format "%-4s  %-36s %12s %-3s  (%s%s)" [expr {$met ? "PASS" : "FAIL"}] $figure $value $unit $target \
    [expr {$unit eq "" ? "" : " $unit"}]]
}

proc inform {figure text} {
  puts [format "INFO  %-36s %s" $figure $text]
}

proc finish {} {
  global judged missed
  if {!$judged} {
    puts "FAIL  no figure was measured"
    exit 1
  }
  exit [expr {$missed ? 1 : 0}]
}

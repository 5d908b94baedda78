set prefix SKEW
source [file join [file dirname [info script]] flat_load.tcl]
set limit $::env(SKEW_LIMIT_NS)

# SINKS
# Every register clock pin of the top and of the four copies, and the SRAMs'
# clock pins. Each sink's latency is taken midway between its early and
# late arrival, so the 5% derates cancel.
set latencies {}
set unclocked {}
dict for {pin times} [clock_arrivals clk] {
  lassign $times early late
  if {![known $early] || ![known $late]} {
    lappend unclocked $pin
    continue
  }
  dict set latencies $pin [expr {($early + $late) / 2.0}]
}
verdict sinks [expr {[llength $unclocked] > 0 || [dict size $latencies] == 0}] \
  "[dict size $latencies] clock pins with an arrival, [llength $unclocked] without [lrange $unclocked 0 3]"
if {![dict size $latencies]} {
  finish
}

# EXTREMES BY GROUP
proc group_of {pin} {
  if {[regexp {^(u_quadrant_\d+)/} $pin -> instance]} {
    return $instance
  }
  if {[regexp {u_sram/clk[01]$} $pin]} {
    return srams
  }
  return top
}

set groups {}
dict for {pin latency} $latencies {
  set group [group_of $pin]
  if {![dict exists $groups $group]} {
    dict set groups $group [list $latency $pin $latency $pin 0]
  }
  lassign [dict get $groups $group] low low_pin high high_pin count
  if {$latency < $low} {
    set low $latency
    set low_pin $pin
  }
  if {$latency > $high} {
    set high $latency
    set high_pin $pin
  }
  dict set groups $group [list $low $low_pin $high $high_pin [incr count]]
}
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] low low_pin high high_pin count
  puts [format "%s %s %-20s %5d pins, %.3f to %.3f ns (%s, %s)" $prefix $label $group $count $low $high $low_pin $high_pin]
}

# SKEW
set ranked [lsort -real -stride 2 -index 1 $latencies]
lassign [lrange $ranked 0 1] low_pin low
lassign [lrange $ranked end-1 end] high_pin high
set skew [expr {$high - $low}]
verdict skew [expr {$skew > $limit}] [format "%.3f ns, limit %.3f ns, earliest %.3f ns at %s, latest %.3f ns at %s" \
  $skew $limit $low $low_pin $high $high_pin]

finish

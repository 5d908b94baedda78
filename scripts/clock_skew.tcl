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

set total 0.0
dict for {pin latency} $latencies {
  set total [expr {$total + $latency}]
}
puts [format "%s %s %-20s %5d pins, mean %.3f ns" $prefix $label all [dict size $latencies] [expr {$total / [dict size $latencies]}]]

# SKEW
set ranked [lsort -real -stride 2 -index 1 $latencies]
lassign [lrange $ranked 0 1] low_pin low
lassign [lrange $ranked end-1 end] high_pin high
set skew [expr {$high - $low}]
verdict skew [expr {$skew > $limit}] [format "%.3f ns, limit %.3f ns, earliest %.3f ns at %s, latest %.3f ns at %s" \
  $skew $limit $low $low_pin $high $high_pin]

# DELAY CELLS
# Cells on the top's clock networks that stand there for delay alone: those
# that the clock balance puts in (named clock_delay_*), and any delay cell
# of the library that another step put on a clock path. The walk follows
# buffers, inverters and clock gates from each clock port and stops at the
# partitions, registers and SRAMs.
set delay_limit $::env(DELAY_CELL_LIMIT)
set delay_cells {}
set visited {}
set nets [lmap port {clk s_axi_aclk} { get_nets -of_objects [get_ports $port] }]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $visited $name] || [get_property $cell is_hierarchical]} {
      continue
    }
    dict set visited $name 1
    set master [get_property $cell ref_name]
    if {![regexp {__(buf|inv|clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|sdlclkp)_\d+$} $master -> kind]} {
      continue
    }
    if {[string match clock_delay_* $name] || [regexp {^(clkdlybuf|dlygate|dlymetal)} $kind]} {
      lappend delay_cells $name
    }
    foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
      lappend nets {*}[get_nets -quiet -of_objects $output]
    }
  }
}
verdict delay_cells [expr {[llength $delay_cells] > $delay_limit}] \
  "[llength $delay_cells] on the clock networks of the top, limit $delay_limit, [dict size $visited] cells walked"

finish

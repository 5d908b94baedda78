set prefix SLEW
source [file join [file dirname [info script]] flat_load.tcl]

# LIMIT
if {![llength $clock_slew_limits]} {
  verdict limit 1 "the constraints set no clock-path slew limit"
  finish
}
set limit [tcl::mathfunc::min {*}$clock_slew_limits]

# EVERY PIN OF THE CLOCK NETWORK
# The nets are walked from each clock's source ports through buffers,
# inverters, gates and muxes, across the partition boundary, down to the
# register and SRAM clock pins. Every pin on a walked net is measured.
set block [ord::get_db_block]
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      lappend nets [$port getNet]
    }
  }
}
set ports [lmap clock [all_clocks] { get_property $clock sources }]
set pins [concat {*}$ports]
set seen {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || [regexp {__(s?e?df|dl[rx])} [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

set kinds {}
set levels {}
set over {}
set worst 0.0
set worst_pin ""
foreach pin $pins {
  set slew [get_property $pin slew_max]
  set name [get_full_name $pin]
  if {![known $slew]} {
    lappend over "$name unknown"
    continue
  }
  if {[get_property $pin is_port]} {
    set kind port
  } else {
    set cell [get_property [get_property $pin instance] ref_name]
    switch -regexp -- $cell {
      {__(clk)?(buf|inv)|__clkdly} { set kind buffer }
      {__s?dlclkp} { set kind gate }
      {__mux} { set kind mux }
      {sky130_sram} { set kind sram }
      {__s?df|__dl} { set kind register }
      default { set kind other }
    }
  }
  dict incr kinds $kind
  set level [expr {[regexp {^(u_quadrant_\d+)/} $name -> instance] ? $instance : "top"}]
  if {![dict exists $levels $level]} {
    dict set levels $level [list 0 0.0 ""]
  }
  lassign [dict get $levels $level] level_over level_worst level_pin
  if {$slew > $limit} {
    lappend over [format "%s %.3f" $name $slew]
    incr level_over
  }
  if {$slew > $level_worst} {
    set level_worst $slew
    set level_pin $name
  }
  dict set levels $level [list $level_over $level_worst $level_pin]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
}
puts [format "%s %s %-20s %s" $prefix $label pins [join [lmap {kind count} $kinds { format "%s %d" $kind $count }] ", "]]
foreach level [lsort [dict keys $levels]] {
  lassign [dict get $levels $level] level_over level_worst level_pin
  puts [format "%s %s %-20s worst %.3f ns at %s, over %d" $prefix $label $level $level_worst $level_pin $level_over]
}
foreach line [lrange [lsort -real -decreasing -index end $over] 0 9] {
  puts [format "%s %s %-20s %s" $prefix $label over $line]
}
verdict slew [expr {[llength $pins] == 0 || [llength $over] > 0}] \
  [format "%d pins, worst %.3f ns at %s, limit %.3f ns, over %d" [llength $pins] $worst $worst_pin $limit [llength $over]]

# SRAM INPUTS
# Sign-off holds the SRAM address and mask pins only to the constraints' data slew limit, because their own
# view's limit is one that no cell meets. The layout flow holds them to a tighter one, measured here.
set sram_limit $::env(SRAM_SLEW_LIMIT_NS)
set sram_pins [get_pins -quiet -filter "direction==input" *u_sram/*]
set sram_pins [lsearch -all -inline -not -regexp [lmap pin $sram_pins { get_full_name $pin }] {/clk[01]$}]
set sram_over {}
set sram_worst 0.0
set sram_worst_pin ""
foreach name $sram_pins {
  set slew [get_property [get_pins $name] slew_max]
  if {![known $slew]} {
    lappend sram_over "$name unknown"
    continue
  }
  if {$slew > $sram_limit} {
    lappend sram_over [format "%s %.3f" $name $slew]
  }
  if {$slew > $sram_worst} {
    set sram_worst $slew
    set sram_worst_pin $name
  }
}
foreach line [lrange $sram_over 0 9] {
  puts [format "%s %s %-20s %s" $prefix $label "sram over" $line]
}
verdict sram_inputs [expr {[llength $sram_pins] == 0 || [llength $sram_over] > 0}] \
  [format "%d pins, worst %.3f ns at %s, limit %.3f ns, over %d" [llength $sram_pins] $sram_worst $sram_worst_pin \
    $sram_limit [llength $sram_over]]

finish

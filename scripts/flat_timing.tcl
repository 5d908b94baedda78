set prefix FLAT
set grade $::env(SPEED_GRADE)
source [file join [file dirname [info script]] flat_load.tcl]
set reports $::env(REPORT_DIR)
file mkdir $reports
set stem $reports/flat_${grade}_${mode}_$corner
file delete ${stem}_ports_setup.rpt ${stem}_ports_hold.rpt ${stem}_summary.rpt

# WHOLE CHIP
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
verdict setup [expr {![known $setup_wns] || $setup_wns < 0}] [format "wns %.3f ns, tns %.3f ns" $setup_wns $setup_tns]
verdict hold [expr {![known $hold_wns] || $hold_wns < 0}] [format "wns %.3f ns, tns %.3f ns" $hold_wns $hold_tns]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > ${stem}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > ${stem}_hold.rpt

# PATHS THROUGH EACH PARTITION'S PORTS
foreach instance $quadrants {
  foreach direction {input output} {
    set pins [get_pins -filter "direction==$direction" $instance/*]
    if {$direction eq "input"} {
      set pins [lsearch -all -inline -not -exact $pins [get_pins $instance/clk]]
    }
    foreach {delay check} {max setup min hold} {
      set worst ""
      foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      if {$worst eq ""} {
        verdict "$instance $direction $check" 1 "no timed path"
        continue
      }
      set slack [get_property $worst slack]
      verdict "$instance $direction $check" [expr {$slack < 0}] [format "slack %.3f ns from %s to %s" $slack \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
      report_checks -through $pins -path_delay $delay -digits 3 -fields {slew cap} >> ${stem}_ports_$check.rpt
    }
  }
}

# REPORTS BY PORT GROUP
# The worst setup and hold path through each port group of each copy, and a
# summary of the whole chip and of every group. These are reports only, and
# judge nothing. The summary is written last, so that a session that stops
# early leaves none.
proc worst_path {pins delay} {
  set worst ""
  foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

set summary {}
lappend summary "Flat timing across both levels, $grade MHz, mode $mode, corner $corner"
lappend summary "top: $::env(TOP_NETLIST) with $::env(TOP_SPEF)"
lappend summary "partition, on each copy: $::env(QUADRANT_NETLIST) with $::env(QUADRANT_SPEF)"
lappend summary "constraints: $::env(SDC)"
lappend summary ""
lappend summary [format "%-8s %10s %10s %10s" check "wns (ns)" "tns (ns)" "failing"]
lappend summary [format "%-8s %10.3f %10.3f %10d" setup $setup_wns $setup_tns [sta::endpoint_violation_count max]]
lappend summary [format "%-8s %10.3f %10.3f %10d" hold $hold_wns $hold_tns [sta::endpoint_violation_count min]]
lappend summary ""
lappend summary [format "%-14s %-12s %-6s %10s %10s  %s" copy group dir "setup (ns)" "hold (ns)" "worst setup path"]

foreach check {setup hold} {
  set group_reports($check) [open ${stem}_groups_$check.rpt w]
}
foreach instance $quadrants {
  set groups {}
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    if {$port ne "clk"} {
      dict lappend groups [regsub {\[.*} $port ""] $pin
    }
  }
  foreach group [lsort [dict keys $groups]] {
    set pins [dict get $groups $group]
    set slacks {}
    set setup_path "no timed path"
    foreach {delay check} {max setup min hold} {
      set path [worst_path $pins $delay]
      puts $group_reports($check) "\n$instance $group ([llength $pins] pins), worst $check path"
      if {$path eq ""} {
        lappend slacks untimed
        puts $group_reports($check) "no timed path"
        continue
      }
      lappend slacks [format %.3f [get_property $path slack]]
      if {$check eq "setup"} {
        set setup_path "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
      }
      with_output_to_variable text { report_checks -through $pins -path_delay $delay -digits 3 -fields {slew cap} }
      puts $group_reports($check) $text
    }
    lappend summary [format "%-14s %-12s %-6s %10s %10s  %s" $instance $group [get_property [lindex $pins 0] direction] \
      {*}$slacks $setup_path]
  }
}
foreach check {setup hold} {
  close $group_reports($check)
}
lappend summary "" "Paths: [file tail ${stem}_groups_setup.rpt] and [file tail ${stem}_groups_hold.rpt]"
set file [open ${stem}_summary.rpt.part w]
puts $file [join $summary \n]
close $file
file rename -force ${stem}_summary.rpt.part ${stem}_summary.rpt

# PARTITION BUDGET SET
# A constraints file is run in a bare interpreter that only records each port
# delay with its side and ports, the clock uncertainty and the clock periods,
# so the budgets are read from the file that the partition is built with. The
# interpreter is a safe one, which has no env array, so the grade given to it
# stays out of the session's own environment.
proc read_constraints {path grade} {
  global mode
  set reader [interp create -safe]
  $reader eval [list set sdc_mode $mode]
  $reader eval [list set ::env(SPEED_GRADE) $grade]
  $reader eval {
    set delays {}
    set uncertainty {}
    set periods {}
    proc source {args} {
      return ""
    }
    proc unknown {args} {
      return ""
    }
    proc get_ports {args} {
      concat {*}[lsearch -all -inline -not -glob $args -*]
    }
    proc record {direction words} {
      global delays
      set positional {}
      set sides {min max}
      for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        switch -- $word {
          -clock - -reference_pin { incr i }
          -min { set sides min }
          -max { set sides max }
          default {
            # A negative delay is a value, not an option
            if {[string index $word 0] ne "-" || [string is double -strict $word]} {
              lappend positional $word
            }
          }
        }
      }
      lassign $positional value ports
      foreach side $sides {
        lappend delays [list $direction $side $value $ports]
      }
    }
    proc set_input_delay {args} {
      record input $args
    }
    proc set_output_delay {args} {
      record output $args
    }
    proc set_clock_uncertainty {args} {
      global uncertainty
      dict set uncertainty [string range [lindex $args 0] 1 end] [lindex $args 1]
    }
    proc create_clock {args} {
      global periods
      set name ""
      set period ""
      for {set i 0} {$i < [llength $args]} {incr i} {
        switch -- [lindex $args $i] {
          -name { set name [lindex $args [incr i]] }
          -period { set period [lindex $args [incr i]] }
          -waveform { incr i }
        }
      }
      dict set periods $name $period
    }
  }
  set file [open $path]
  set text [read $file]
  close $file
  set failed [catch {$reader eval $text} message]
  set constraints [$reader eval {dict create delays $delays uncertainty $uncertainty periods $periods}]
  interp delete $reader

  if {$failed} {
    error "$path at $grade MHz stopped: $message"
  }
  set delays [dict get $constraints delays]
  set uncertainty [dict get $constraints uncertainty]
  if {![llength $delays] || ![dict exists $uncertainty setup] || ![dict exists $uncertainty hold]} {
    error "no port delays or clock uncertainty read from $path at $grade MHz"
  }
  foreach entry $delays {
    lassign $entry direction side value patterns
    if {![string is double -strict $value] || ![llength $patterns]} {
      error "a $direction $side delay of $path at $grade MHz was not read as a value and ports: $entry"
    }
  }
  if {![dict exists $constraints periods clk] || ![string is double -strict [dict get $constraints periods clk]]} {
    error "no period of clk read from $path at $grade MHz"
  }
  return $constraints
}

if {[catch {read_constraints $::env(BUDGET_SDC) $grade} constraints]} {
  verdict budgets 1 $constraints
  finish
}
set budgets [dict get $constraints delays]
set uncertainty [dict get $constraints uncertainty]

# The later of the two arrivals or required times, or the earlier, leaving
# out an edge that no path times.
proc pick {choose pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[known $value]} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  tcl::mathfunc::$choose {*}$values
}

# The last delay that names a port binds, as in the constraints.
proc budget {budgets port direction side} {
  set found ""
  foreach entry $budgets {
    lassign $entry entry_direction entry_side value patterns
    if {$entry_direction ne $direction || $entry_side ne $side} {
      continue
    }
    foreach pattern $patterns {
      if {[string match [string map {\[ \\\[ \] \\\]} $pattern] $port]} {
        set found $value
      }
    }
  }
  return $found
}

# Each port's share outside the partition is measured at its pin on the
# flat chip, from the mean clock arrival at that copy's registers (midway
# between early and late), which is where the budgets count from.
set period [get_property [get_clocks clk] period]
set arrivals [clock_arrivals clk]
set table [open ${stem}_budgets.txt w]
puts $table [format "%-14s %-14s %-6s %-6s %8s %8s %8s  %s" instance port side dir budget used slack pin]
set groups {}
foreach instance $quadrants {
  set sum 0.0
  set count 0
  dict for {pin times} $arrivals {
    if {[string match $instance/* $pin]} {
      set sum [expr {$sum + ([lindex $times 0] + [lindex $times 1]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    verdict "budgets $instance" 1 "no register of this copy is clocked"
    continue
  }
  set mean [expr {$sum / $count}]
  puts $table [format "# %s: mean clock arrival %.3f ns over %d registers" $instance $mean $count]

  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    set direction [get_property $pin direction]
    set group [regsub {\[.*} $port ""]
    foreach side {max min} {
      set value [budget $budgets $port $direction $side]
      if {$value eq ""} {
        continue
      }
      if {$direction eq "input"} {
        set time [pick $side $pin arrival_$side]
      } else {
        set time [pick [expr {$side eq "max" ? "min" : "max"}] $pin required_$side]
      }
      set key [list $group $side]
      if {![known $time]} {
        dict set groups $key untimed [expr {[dict exists $groups $key untimed] ? [dict get $groups $key untimed] + 1 : 1}]
        continue
      }
      if {$direction eq "input" && $side eq "max"} {
        set used [expr {$time - $mean}]
        set slack [expr {$value - $used}]
      } elseif {$direction eq "input"} {
        set used [expr {$time - $mean}]
        set slack [expr {$used - $value}]
      } elseif {$side eq "max"} {
        set used [expr {$period + $mean - [dict get $uncertainty setup] - $time}]
        set slack [expr {$value - $used}]
      } else {
        set used [expr {$time - $mean - [dict get $uncertainty hold]}]
        set slack [expr {-$value - $used}]
      }
      puts $table [format "%-14s %-14s %-6s %-6s %8.3f %8.3f %8.3f" $instance $port $side $direction $value $used $slack]
      if {![dict exists $groups $key slack] || $slack < [dict get $groups $key slack]} {
        dict set groups $key slack $slack
        dict set groups $key worst "$instance/$port"
        dict set groups $key budget $value
        dict set groups $key used $used
      }
      dict set groups $key timed [expr {[dict exists $groups $key timed] ? [dict get $groups $key timed] + 1 : 1}]
    }
  }
}
close $table

# One line for each port group and side, at its worst pin over the four copies.
foreach key [lsort [dict keys $groups]] {
  lassign $key group side
  set entry [dict get $groups $key]
  set untimed [expr {[dict exists $entry untimed] ? [dict get $entry untimed] : 0}]
  if {![dict exists $entry slack]} {
    puts [format "%s %s %-20s %s  %d pins untimed in this mode" $prefix $label "budget $group $side" "n/a " $untimed]
    continue
  }
  set slack [dict get $entry slack]
  verdict "budget $group $side" [expr {$slack < 0}] [format "budget %.2f ns, used %.3f ns, slack %.3f ns at %s, %d pins timed, %d untimed" \
    [dict get $entry budget] [dict get $entry used] $slack [dict get $entry worst] [dict get $entry timed] $untimed]
}

# BOUND BETWEEN THE GRADES
# One layout meets both budget sets, so each maximum of the 90 MHz set must
# lie between B80 - (P80 - P90) and B80 - dE in the session's mode, as the
# specification's partition budget set states. dE is the drop of the top's
# own budget on the pin that the port is wired to.
foreach set_grade {80 90} {
  foreach {level path} [list partition $::env(BUDGET_SDC) top $::env(TOP_BUDGET_SDC)] {
    if {[catch {read_constraints $path $set_grade} constraints]} {
      verdict bound 1 $constraints
      finish
    }
    dict set grade_sets $level $set_grade $constraints
  }
  set maxima($set_grade) {}
  foreach entry [dict get $grade_sets partition $set_grade delays] {
    lassign $entry direction side value patterns
    if {$side eq "max"} {
      dict set maxima($set_grade) [list $direction $patterns] $value
    }
  }
}
set period_drop [expr {[dict get $grade_sets partition 80 periods clk] - [dict get $grade_sets partition 90 periods clk]}]

# An entry is named by its ports' common prefix.
proc entry_name {patterns} {
  set first [lindex $patterns 0]
  if {[llength $patterns] == 1} {
    return $first
  }
  set length [string length $first]
  foreach pattern $patterns {
    while {![string equal -length $length $first $pattern]} {
      incr length -1
    }
  }
  return "[string range $first 0 [expr {$length - 1}]]*"
}

# A partition port counts as wired straight to a top pin when the top has a
# port of the same name with a port delay at both grades (eng_* and scan_*).
# The lane ports meet top registers under other names, and the top bounds
# rst_n by a maximum delay to its synchronizer, not a port delay, so their dE
# is 0. Budgets are given to 10 ps, so the 1 fs allowed below only absorbs
# rounding in the differences.
set keys [dict keys $maxima(80)]
foreach key [dict keys $maxima(90)] {
  if {$key ni $keys} {
    lappend keys $key
  }
}
foreach key $keys {
  lassign $key direction patterns
  set name "bound [entry_name $patterns] $direction max"
  if {![dict exists $maxima(80) $key] || ![dict exists $maxima(90) $key]} {
    verdict $name 1 "set at [expr {[dict exists $maxima(80) $key] ? 80 : 90}] MHz only, for $patterns"
    continue
  }
  set b80 [dict get $maxima(80) $key]
  set b90 [dict get $maxima(90) $key]

  set top_drop 0.0
  set one_grade {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      set port_name [get_full_name $port]
      set t80 [budget [dict get $grade_sets top 80 delays] $port_name $direction max]
      set t90 [budget [dict get $grade_sets top 90 delays] $port_name $direction max]
      if {$t80 eq "" && $t90 eq ""} {
        continue
      }
      if {$t80 eq "" || $t90 eq ""} {
        lappend one_grade $port_name
        continue
      }
      set top_drop [expr {max($top_drop, $t80 - $t90)}]
    }
  }
  if {[llength $one_grade]} {
    verdict $name 1 "top pins with a budget at one grade only: [llength $one_grade] [lrange $one_grade 0 3]"
    continue
  }

  set low [expr {$b80 - $period_drop}]
  set high [expr {$b80 - $top_drop}]
  verdict $name [expr {$b90 < $low - 1e-6 || $b90 > $high + 1e-6}] \
    [format "B80 %.2f B90 %.2f within %.3f to %.3f" $b80 $b90 $low $high]
}

finish

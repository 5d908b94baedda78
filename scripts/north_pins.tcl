set failures 0

proc verdict {name failed detail} {
  global failures
  puts [format "NORTH %-14s %s  %s" $name [expr {$failed ? "FAIL" : "pass"}] $detail]
  if {$failed} {
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "NORTH FAIL $failures"
    exit 1
  }
  puts "NORTH PASS"
  exit 0
}

# LAYOUT
if {![file readable $::env(DEF)]} {
  verdict inputs 1 "no DEF at $::env(DEF)"
  finish
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [[$block getDieArea] yMax]

proc centre {box} {
  expr {([$box xMin] + [$box xMax]) / 2.0}
}

# Port t carries eng_valid[t], eng_eoe[t], eng_data[28t+27:28t] and
# eng_ready[t], and is port t mod 16 of partition t / 16.
proc port_of {name} {
  if {[regexp {^eng_(valid|eoe|ready)\[(\d+)\]$} $name -> kind index]} {
    return [list $index "eng_$kind\[[expr {$index % 16}]\]"]
  }
  if {[regexp {^eng_data\[(\d+)\]$} $name -> index]} {
    set port [expr {$index / 28}]
    return [list $port "eng_data\[[expr {28 * ($port % 16) + $index % 28}]\]"]
  }
  return {}
}

# PINS ON THE NORTH EDGE
set engine {}
set others {}
set off_edge {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set port [port_of $name]
  set on_edge [expr {[$bterm getFirstPinPlacementStatus] ni {NONE UNPLACED} && [$box yMax] == $die_top}]
  if {![llength $port]} {
    if {$on_edge} {
      lappend others [list $name [centre $box]]
    }
    continue
  }
  if {!$on_edge} {
    lappend off_edge $name
  }
  dict lappend engine [lindex $port 0] [list $name [centre $box] [lindex $port 1] $bterm]
}
set count [tcl::mathop::+ 0 {*}[lmap {port pins} $engine { llength $pins }]]
verdict count [expr {$count != 64 * 31 || [dict size $engine] != 64}] "$count engine pins in [dict size $engine] ports, 1984 in 64 expected"
verdict edge [expr {[llength $off_edge] > 0}] "[llength $off_edge] engine pins off the north edge [lrange $off_edge 0 4]"

# ORDER
# Each port's pins lie together, with no other pin among them, and the
# ports follow one another west to east.
set previous_east ""
set disorder {}
set mixed {}
set incomplete {}
foreach port [lsort -integer [dict keys $engine]] {
  set pins [dict get $engine $port]
  if {[llength $pins] != 31} {
    lappend incomplete "$port ([llength $pins])"
  }
  set xs [lmap pin $pins { lindex $pin 1 }]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  if {$previous_east ne "" && $west <= $previous_east} {
    lappend disorder $port
  }
  set previous_east $east
  foreach other [concat $others [concat {*}[lmap {other_port other_pins} $engine { expr {$other_port == $port ? {} : $other_pins} }]]] {
    lassign $other name x
    if {$x >= $west && $x <= $east} {
      lappend mixed "$name in port $port"
    }
  }
}
verdict ports [expr {[llength $incomplete] > 0}] "ports without 31 pins: [llength $incomplete] [lrange $incomplete 0 4]"
verdict west_to_east [expr {[llength $disorder] > 0}] "ports that start west of the previous port's end: [llength $disorder] [lrange $disorder 0 7]"
verdict together [expr {[llength $mixed] > 0}] "pins inside another port's span: [llength $mixed] [lrange $mixed 0 3]"

# ABOVE THE PARTITION PINS
# The top pin must lie straight above the partition pin of the same signal,
# and reach it through buffers only.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hdn_quadrant"} {
    dict set partitions [$inst getName] $inst
  }
}
verdict partitions [expr {[dict size $partitions] != 4}] "[dict size $partitions] instances of hdn_quadrant: [lsort [dict keys $partitions]]"

proc reaches {net target {depth 0}} {
  if {$net eq "NULL" || $depth > 8} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {$iterm eq $target} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne $net && [reaches [$other getNet] $target [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set tolerance [expr {0.005 * $dbu}]
set misplaced {}
set unwired {}
set worst 0.0
dict for {port pins} $engine {
  set instance "u_quadrant_[expr {$port / 16}]"
  if {![dict exists $partitions $instance]} {
    lappend misplaced "$port (no $instance)"
    continue
  }
  set inst [dict get $partitions $instance]
  foreach pin $pins {
    lassign $pin name x local bterm
    set iterm [$inst findITerm $local]
    if {$iterm eq "NULL"} {
      lappend misplaced "$name (no $instance/$local)"
      continue
    }
    set box [$iterm getBBox]
    set offset [expr {abs($x - [centre $box])}]
    set worst [expr {max($worst, $offset)}]
    if {$offset > $tolerance || [$box yMax] > [[$bterm getBBox] yMin]} {
      lappend misplaced [format "%s over %s/%s at dx %.3f, pin bottom %.3f, partition pin top %.3f um" $name $instance $local \
        [expr {$offset / $dbu}] [expr {[[$bterm getBBox] yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    if {![reaches [$bterm getNet] $iterm]} {
      lappend unwired "$name to $instance/$local"
    }
  }
}
verdict above [expr {[llength $misplaced] > 0}] [format "pins not straight above their partition pin: %d %s, largest offset %.3f um" \
  [llength $misplaced] [lrange $misplaced 0 1] [expr {$worst / $dbu}]]
verdict wiring [expr {[llength $unwired] > 0}] "pins that do not reach their partition pin through buffers: [llength $unwired] [lrange $unwired 0 3]"

finish

set failures 0
set summary ""

proc verdict {name failed detail} {
  global failures
  puts [format "SPARES %-10s %s  %s" $name [expr {$failed ? "FAIL" : "pass"}] $detail]
  if {$failed} {
    incr failures
  }
}

proc finish {} {
  global failures summary
  if {$failures > 0} {
    puts "SPARES FAIL $failures, $summary"
    exit 1
  }
  puts "SPARES PASS $summary"
  exit 0
}

# LIMITS
# On a layout that a metal-only change made from the spares, USED lists the spares that it took and the reach
# is measured from the groups that stay whole, as a figure and not a limit.
set min_share_pct $::env(MIN_SHARE_PCT)
set reach_um $::env(REACH_UM)
set change [expr {[info exists ::env(USED)] && $::env(USED) ne ""}]

# Kind, count in a group, and the cells that may stand for it
set kinds {
  inv   3 {__inv_}
  nand2 2 {__nand2_}
  nor2  2 {__nor2_}
  aoi21 2 {__a21oi_}
  oai21 2 {__o21ai_}
  mux2  1 {__mux2_}
  xor2  1 {__xor2_}
  buf   2 {__buf_}
  gate  1 {__sdlclkp_}
  flop  2 {__sdfxtp_}
  tie   1 {__conb_}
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

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# CELLS
# The base is every standard cell of the top without fill, decap and spares.
set groups [dict create]
set base 0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^spare_(g\d+)_([a-z0-9]+)_(\d+)$} $name -> group kind index]} {
    dict lappend groups $group [list $kind $inst]
    continue
  }
  if {[regexp {__(fill|decap)_} [$master getName]]} {
    continue
  }
  incr base
  if {[regexp {__s?e?df} [$master getName]]} {
    lappend flops $inst
  }
}
set spares [tcl::mathop::+ 0 {*}[lmap {group cells} $groups { llength $cells }]]
set share [expr {$base ? 100.0 * $spares / $base : 0.0}]
verdict count [expr {$share < $min_share_pct}] [format "%d spare cells in %d groups, %d other cells, %.2f%% against %.2f%%" \
  $spares [dict size $groups] $base $share $min_share_pct]

# A spare is used once an input leaves its group's tie cell or its output drives a net.
proc spare_used {inst group} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK GCLK Q}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        return 1
      }
      continue
    }
    if {$net eq "NULL"} {
      return 1
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[$other getInst] getName] eq "spare_${group}_tie_0"} {
        set tied 1
      }
    }
    if {!$tied} {
      return 1
    }
  }
  return 0
}

# GROUPS
set used {}
set broken [dict create]
set patterns [dict create {*}[concat {*}[lmap {kind count pattern} $kinds { list $kind $pattern }]]]
set incomplete {}
set unplaced {}
set untied {}
set driving {}
set unclocked {}
foreach {group cells} $groups {
  set found [dict create]
  foreach cell $cells {
    lassign $cell kind inst
    set master [[$inst getMaster] getName]
    if {[dict exists $patterns $kind] && [regexp [dict get $patterns $kind] $master]} {
      dict incr found $kind
    } else {
      lappend incomplete "$group has [$inst getName] ($master)"
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
      lappend unplaced [$inst getName]
    }
  }
  foreach {kind count pattern} $kinds {
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$have < $count} {
      lappend incomplete "$group has $have $kind of $count"
    }
  }

  # A spare input must hang on a net that the group's tie cell drives. A logic spare's output is open, and the
  # flop's output may feed only its scan chain.
  foreach cell $cells {
    lassign $cell kind inst
    if {$kind eq "tie"} {
      continue
    }
    if {$change && [spare_used $inst $group]} {
      lappend used [list $group $kind $inst]
      dict set broken $group 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {($kind eq "flop" && $pin in {CLK Q}) || ($kind eq "gate" && $pin eq "GCLK")} {
        if {$pin eq "CLK" && ($net eq "NULL" || [llength [$net getITerms]] < 2)} {
          lappend unclocked [$inst getName]
        }
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          lappend driving "[$inst getName]/$pin"
        }
        continue
      }
      set tied 0
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [[$other getInst] getName] eq "spare_${group}_tie_0"} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend untied "[$inst getName]/$pin"
      }
    }
  }
}
if {[dict size $groups] == 0} {
  lappend incomplete "no spare groups"
}
verdict groups [expr {[llength $incomplete] > 0}] "incomplete: [llength $incomplete] [lrange $incomplete 0 3]"
verdict placed [expr {[llength $unplaced] > 0}] "unplaced: [llength $unplaced] [lrange $unplaced 0 3]"
verdict tied [expr {[llength $untied] > 0}] "inputs not held by the group's tie cell: [llength $untied] [lrange $untied 0 3]"
verdict open [expr {[llength $driving] > 0}] "logic outputs that drive a net: [llength $driving] [lrange $driving 0 3]"
verdict clocked [expr {[llength $unclocked] > 0}] "flops without a clock net: [llength $unclocked] [lrange $unclocked 0 3]"

# REACH
# A group's distance from a flop is that of its farthest cell, along x plus y. For every sign pair (sx, sy),
# |dx| + |dy| is the largest of sx * dx + sy * dy, so each group keeps the least of sx * x + sy * y over its
# cells, and the farthest cell's distance is the largest of sx * fx + sy * fy less that least value.
set signs {{1 1} {1 -1} {-1 1} {-1 -1}}
set bounds {}
set spread 0.0
set spread_group ""
if {$change} {
  foreach item [lsort -index 0 $used] {
    lassign $item group kind inst
    lassign [centre $inst] x y
    puts [format "SPARES used      %-5s %-6s %-22s (%.1f, %.1f)" $group $kind [$inst getName] $x $y]
  }
  verdict used [expr {[llength $used] == 0}] [format "%d spares used in %d groups, %d groups whole" \
    [llength $used] [dict size $broken] [expr {[dict size $groups] - [dict size $broken]}]]
}
foreach {group cells} $groups {
  if {[dict exists $broken $group]} {
    continue
  }
  set least {1e12 1e12 1e12 1e12}
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    lassign [centre [lindex $cell 1]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set index 0
    foreach sign $signs {
      lassign $sign sx sy
      lset least $index [expr {min([lindex $least $index], $sx * $x + $sy * $y)}]
      incr index
    }
  }
  lappend bounds $least
  set middle_x [expr {$sum_x / [llength $cells]}]
  set middle_y [expr {$sum_y / [llength $cells]}]
  foreach cell $cells {
    lassign [centre [lindex $cell 1]] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$distance > $spread} {
      set spread $distance
      set spread_group $group
    }
  }
}
set worst 0.0
set worst_flop ""
set beyond [expr {[llength $bounds] ? 0 : [llength $flops]}]
set far {}
foreach flop [expr {[llength $bounds] ? $flops : {}}] {
  lassign [centre $flop] x y
  set nearest 1e12
  foreach least $bounds {
    set farthest -1e12
    set index 0
    foreach sign $signs {
      lassign $sign sx sy
      set farthest [expr {max($farthest, $sx * $x + $sy * $y - [lindex $least $index])}]
      incr index
    }
    set nearest [expr {min($nearest, $farthest)}]
  }
  if {$nearest > $reach_um} {
    incr beyond
    lappend far [format "%s %.1f" [$flop getName] $nearest]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_flop [format "%s at (%.1f, %.1f)" [$flop getName] $x $y]
  }
}
set reach_failed [expr {[llength $flops] == 0 || $beyond > 0}]
if {$change} {
  # The reach of whole groups is release 2.0's rule, shown here and not held
  puts [format "SPARES reach     note  %d of %d flops without a whole group within %.0f um, farthest %.1f um from %s" \
    $beyond [llength $flops] $reach_um $worst $worst_flop]
} else {
  verdict reach $reach_failed [format "%d of %d flops without a whole group within %.0f um, farthest %.1f um from %s" \
    $beyond [llength $flops] $reach_um $worst $worst_flop]
}
foreach line [lrange [lsort -real -decreasing -index end $far] 0 9] {
  puts "SPARES beyond     $line"
}

set summary [format "%d groups, %d spare cells, %.2f%% of %d cells, farthest flop %.1f um from a whole group, widest group %.1f um about its centre (%s)" \
  [dict size $groups] $spares $share $base $worst $spread $spread_group]
if {$change} {
  append summary [format ", %d spares used, %d groups whole" [llength $used] [expr {[dict size $groups] - [dict size $broken]}]]
}
finish

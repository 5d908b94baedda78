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
set min_share_pct $::env(MIN_SHARE_PCT)
set reach_um $::env(REACH_UM)
set axi_groups $::env(AXI_GROUPS)
set axi_slave u_axi_regs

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
set axi_flops {}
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
    if {[string match $axi_slave.* $name]} {
      lappend axi_flops $inst
    }
  }
}
set spares [tcl::mathop::+ 0 {*}[lmap {group cells} $groups { llength $cells }]]
set share [expr {$base ? 100.0 * $spares / $base : 0.0}]
verdict count [expr {$share < $min_share_pct}] [format "%d spare cells in %d groups, %d other cells, %.2f%% against %.2f%%" \
  $spares [dict size $groups] $base $share $min_share_pct]

# GROUPS
# A group is whole when none of the findings below is against it.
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
      dict set broken $group 1
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
      lappend unplaced [$inst getName]
      dict set broken $group 1
    }
  }
  foreach {kind count pattern} $kinds {
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$have < $count} {
      lappend incomplete "$group has $have $kind of $count"
      dict set broken $group 1
    }
  }

  # A spare input must hang on a net that the group's tie cell drives. A logic spare's output is open, and the
  # flop's output may feed only its scan chain.
  foreach cell $cells {
    lassign $cell kind inst
    if {$kind eq "tie"} {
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
          dict set broken $group 1
        }
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          lappend driving "[$inst getName]/$pin"
          dict set broken $group 1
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
        dict set broken $group 1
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
set bounds [dict create]
set spread 0.0
set spread_group ""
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
  dict set bounds $group $least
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

# Distance from (x, y) to a group's farthest cell
proc farthest_cell {least x y} {
  global signs
  set farthest -1e12
  set index 0
  foreach sign $signs {
    lassign $sign sx sy
    set farthest [expr {max($farthest, $sx * $x + $sy * $y - [lindex $least $index])}]
    incr index
  }
  return $farthest
}

set worst 0.0
set worst_flop ""
set beyond [expr {[dict size $bounds] ? 0 : [llength $flops]}]
set far {}
foreach flop [expr {[dict size $bounds] ? $flops : {}}] {
  lassign [centre $flop] x y
  set nearest 1e12
  foreach {group least} $bounds {
    set nearest [expr {min($nearest, [farthest_cell $least $x $y])}]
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
verdict reach $reach_failed [format "%d of %d flops without a whole group within %.0f um, farthest %.1f um from %s" \
  $beyond [llength $flops] $reach_um $worst $worst_flop]
foreach line [lrange [lsort -real -decreasing -index end $far] 0 9] {
  puts "SPARES beyond     $line"
}

# AXI SLAVE
# Each flop of the AXI slave needs AXI_GROUPS whole groups within reach, so that a change there as large as
# release 2.1's, which took three groups, leaves it one. The worst-served flop's groups end the line.
set fewest [expr {[llength $axi_flops] ? 1000000 : 0}]
set fewest_flop "no flop"
set fewest_groups {}
foreach flop $axi_flops {
  lassign [centre $flop] x y
  set near {}
  foreach {group least} $bounds {
    if {[farthest_cell $least $x $y] <= $reach_um} {
      lappend near $group
    }
  }
  if {[llength $near] < $fewest} {
    set fewest [llength $near]
    set fewest_flop [format "%s at (%.1f, %.1f)" [$flop getName] $x $y]
    set fewest_groups [lsort $near]
  }
}
verdict axi [expr {$fewest < $axi_groups}] [format "%d flops of %s, %d whole groups within %.0f um of the worst served, %s, against %d: groups %s" \
  [llength $axi_flops] $axi_slave $fewest $reach_um $fewest_flop $axi_groups $fewest_groups]

set summary [format "%d groups, %d spare cells, %.2f%% of %d cells, farthest flop %.1f um from a whole group, %d whole groups within reach of every %s flop, widest group %.1f um about its centre (%s)" \
  [dict size $groups] $spares $share $base $worst $fewest $axi_slave $spread $spread_group]
finish

read_db $::env(DB)
read_liberty $::env(SLOW_LIB)

# CONSTRAINTS
# Every warning between these two lines is a constraint that matches
# nothing or does nothing; the make rule fails on it.
puts "SDC BEGIN"
read_sdc $::env(SDC)
puts "SDC END"

set failures 0
proc verdict {name failed detail} {
  upvar failures failures
  puts [format "CHECK %-24s %s  %s" $name [expr {$failed ? "FAIL" : "pass"}] $detail]
  if {$failed} {
    incr failures
  }
}

# UNCONSTRAINED ENDPOINTS
set report $::env(REPORT_DIR)/check_setup.txt
check_setup -verbose > $report
set file [open $report]
set findings [string trim [read $file]]
close $file
verdict timing_setup [expr {$findings ne ""}] "check_setup findings in $report"

# MACROS
# A macro must be fixed, inside the core, on the row grid and in a legal
# orientation, and overlap no other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set macros {}
set bad {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {([$box xMin] - [$core xMin]) % [$site getWidth] == 0
                     && ([$box yMin] - [$core yMin]) % [$site getHeight] == 0}]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"
      && [$inst getPlacementStatus] ne "COVER"} {
    set fixed [expr {[$inst getPlacementStatus] eq "FIXED"}]
  } else {
    set fixed 1
  }
  if {!$inside || !$on_grid || !$fixed || [$inst getOrient] ni {R0 MX MY R180}} {
    lappend bad [$inst getName]
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend bad [$first getName]
    }
  }
}
verdict macros [expr {[llength $bad] > 0}] "[llength $macros] macros, illegal: [lsort -unique $bad]"

# SUPPLIES
# Both supply nets carry wires and a pin, and every supply pin of every
# cell is joined to a net of its own kind.
set missing {}
foreach name {VPWR VGND} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial] || [llength [$net getSWires]] == 0
      || [llength [$net getBTerms]] == 0} {
    lappend missing $name
  }
}
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
    }
  }
}
verdict supplies [expr {[llength $missing] > 0 || $open > 0}] \
  "nets without grid or pin: [llength $missing] $missing, unjoined supply pins: $open"

if {$failures > 0} {
  puts "FAIL $failures flow checks"
  exit 1
}

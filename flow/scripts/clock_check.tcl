# One corner and one mode a session, on a placed or routed database, with
# extracted parasitics where SPEF names them.
read_db $::env(DB)
read_liberty $::env(LIB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}
set label "$::env(MODE) $::env(CORNER)"
set failures 0

proc verdict {name failed detail} {
  global failures label
  puts [format "CLOCK %-5s %-5s %-16s %s  %s" {*}$label $name [expr {$failed ? "FAIL" : "pass"}] $detail]
  if {$failed} {
    incr failures
  }
}

# SLEW ON EVERY PIN OF THE TREE
# The tree is walked from the clock port through buffers, inverters and
# clock gates. Every pin on its nets is measured against the constraints'
# clock slew limit.
set block [ord::get_db_block]
set nets [list [[$block findBTerm clk] getNet]]
set seen {}
set tree_pins {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend tree_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|inv)|__sdlclkp_} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
set worst 0.0
set worst_pin ""
set over 0
set count 0
foreach name $tree_pins {
  incr count
  set slew [get_property [get_pins $name] slew_max]
  if {$slew > $::clock_slew_limit} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
}
verdict slew [expr {$count == 0 || $over > 0}] \
  [format "%d pins, worst %.3f ns at %s, limit %.3f ns, over %d" $count $worst $worst_pin $::clock_slew_limit $over]

# CLOCK GATES AND REGISTERS ON THE TREE
# Every gate takes the tree's clock and drives a built branch, and every
# register clock pin is reached.
set gates 0
set bare {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set clock_pin [get_pins [$inst getName]/CLK]
  set branch {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend branch [[[$iterm getInst] getMaster] getName]
    }
  }
  set buffered [llength [lsearch -all -regexp $branch {__(clk)?(buf|inv)}]]
  if {![get_property $clock_pin is_clock] || $buffered == 0} {
    lappend bare [$inst getName]
  }
}
set unclocked 0
set registers 0
foreach pin [all_registers -clock_pins] {
  incr registers
  if {![get_property $pin is_clock]} {
    incr unclocked
  }
}
verdict gates [expr {$gates == 0 || [llength $bare] > 0}] "$gates clock gates, off the tree or unbuffered: [llength $bare] [lrange $bare 0 4]"
verdict registers [expr {$unclocked > 0}] "$registers register clock pins, without the clock: $unclocked"

# INSERTION DELAY
# Mean arrival at the registers, which the top's trunk matches.
set arrival [mean_clock_arrival clk]
if {[info exists ::env(INSERTION_NS)] && $::env(INSERTION_NS) ne ""} {
  set off [expr {abs($arrival - $::env(INSERTION_NS))}]
  verdict insertion [expr {$off > $::env(INSERTION_TOLERANCE_NS)}] \
    [format "mean arrival %.3f ns, target %.3f +- %.3f ns" $arrival $::env(INSERTION_NS) $::env(INSERTION_TOLERANCE_NS)]
} else {
  puts [format "CLOCK %-5s %-5s %-16s %.3f ns" {*}$label insertion $arrival]
}

if {$failures > 0} {
  puts "CLOCK FAIL $failures"
  exit 1
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# is known only once the tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(QUADRANT_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper

# CLOCK SLEW MARGIN
# Routing adds about 15% to the tree's slews over this estimate, most on the
# short branches behind the clock gates, where the tree builder leaves the
# least margin. Timing repair may size these cells down, so this comes
# after it. Each tree cell or clock gate that drives a pin above 80% of
# the constraints' limit is sized up, until none does or no larger size
# exists.
set sizes {
  sky130_fd_sc_hd__inv_ {1 2 4 6 8 12 16}
  sky130_fd_sc_hd__clkinv_ {1 2 4 8 16}
  sky130_fd_sc_hd__buf_ {1 2 4 6 8 12 16}
  sky130_fd_sc_hd__clkbuf_ {1 2 4 8 16}
  sky130_fd_sc_hd__sdlclkp_ {1 2 4}
}
set bound [expr {0.8 * $::clock_slew_limit}]
for {set round 0} {$round < 4} {incr round} {
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set tree_cell [expr {[string match clkbuf_* [$inst getName]]
                         || [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]}]
    if {!$tree_cell
        || ![regexp {^(sky130_fd_sc_hd__[a-z]+_)([0-9]+)$} [[$inst getMaster] getName] -> family drive]
        || ![dict exists $sizes $family]} {
      continue
    }
    set worst 0.0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
          }
        }
      }
    }
    set next [lindex [dict get $sizes $family] [expr {[lsearch [dict get $sizes $family] $drive] + 1}]]
    if {$worst > $bound && $next ne ""} {
      replace_cell [$inst getName] $family$next
      incr resized
    }
  }
  utl::info FLW 921 "Clock slew margin, round $round: $resized cells sized up"
  if {$resized == 0} {
    break
  }
  estimate_parasitics -placement
}

# INSERTION DELAY TARGET
# The top's trunk leads the partition's clock pin by a fixed insertion
# delay, while the tree builder's own figure moves by about 0.3 ns from one
# placement to the next. The root is therefore padded with clock buffers
# until the mean arrival at the registers at ss lies within a third of a
# buffer of the target, less the 0.05 ns that routing adds.
set aim [expr {$::env(QUADRANT_INSERTION_NS) - 0.05}]
for {set pad 0} {$pad < 12} {incr pad} {
  set arrival [mean_clock_arrival clk slow]
  if {$arrival >= $aim - 0.05} {
    break
  }
  insert_buffer -net [get_nets -of_objects [get_ports clk]] -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
    -buffer_name clock_pad_$pad -net_name clock_pad_net_$pad
  estimate_parasitics -placement
}
utl::info FLW 922 [format "Insertion delay: %d pad buffers, mean arrival %.3f ns for %.3f ns" $pad $arrival $aim]

detailed_placement
check_placement -verbose

# INSERTION DELAY
# The top's trunk leads the partition's tap by this figure.
set report [open $::env(REPORTS_DIR)/4_insertion_delay.txt w]
foreach corner {slow fast} {
  puts $report [format "%-5s mean_arrival_ns %.3f" $corner [mean_clock_arrival clk $corner]]
}
close $report

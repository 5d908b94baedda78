set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# BALANCE
# At the slow corner on placement parasitics. The mean insertion delay of the partition's slow timing view is
# added to each partition pin.
set ::clock_tree_built 1
unset_dont_use $::large_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set corner [lindex [lmap scene [sta::scenes] { $scene name }] 0]
source flow/scripts/top_clock_balance.tcl
set insertion [partition_insertion]
set ::delay_prefix clock_delay_
set ::delay_count 0
set measure {global_connect; estimate_parasitics -placement}
balance_clock $corner $insertion 4 $measure 0.1
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which is known only once the tree
# stands, so the constraints are read again.
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)

# CLOCK SLEW MARGIN
# Routing added up to half again to the estimated slews, most behind the clock gates of the lane stages,
# whose trees run along the strip and into the channel mouths. Repair may size tree cells down, so this comes
# after it.
source flow/scripts/top_clock_sizing.tcl
for {set round 0} {$round < 4} {incr round} {
    set resized [llength [size_clock_cells [expr {0.7 * $::clock_slew_limit}]]]
    utl::info FLW 946 "clock slew margin, round $round: $resized cells sized up"
    if {$resized == 0} break
    estimate_parasitics -placement
}
detailed_placement

# BALANCE AFTER SIZING
# Sizing moves the arrivals by up to a few tenths of a ns, so the taps are balanced once more on the sized tree,
# and the final arrivals are reported.
set arrivals [balance_clock $corner $insertion 3 $measure 0.1]
set report [open $::env(REPORTS_DIR)/4_clock_taps.txt w]
puts $report "partition insertion delay at the slow corner: [format %.3f $insertion] ns"
dict for {name time} $arrivals {
    puts $report [format "%-16s %-10s %6.3f ns" $name [lindex [dict get $::clock_taps $name] 1] $time]
}
puts $report "delay cells: $::delay_count"
close $report
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]] || [string match axi_clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
check_placement -verbose

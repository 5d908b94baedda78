# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# is known only once the tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(QUADRANT_SDC)
estimate_parasitics -placement

# INSERTION DELAY
# The top's trunk leads the partition's tap by this figure.
set report [open $::env(REPORTS_DIR)/4_insertion_delay.txt w]
foreach corner {slow fast} {
  puts $report [format "%-5s mean_arrival_ns %.3f" $corner [mean_clock_arrival clk $corner]]
}
close $report

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# Timing of a placed database at both corners with estimated wires. Behind
# a clock tree the constraints take the propagated clock and its arrival.
read_db $::env(DB)
set ::clock_tree_built [expr {[info exists ::env(TREE)] && $::env(TREE)}]
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report [open $::env(REPORT) w]
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set tns [total_negative_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set hold_tns [total_negative_slack -min -corner $corner]
  puts $report [format "%-5s setup_wns %8.3f setup_tns %9.3f hold_wns %8.3f hold_tns %9.3f" \
    $corner $setup $tns $hold $hold_tns]
}
close $report

report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > [file rootname $::env(REPORT)]_setup.txt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 \
  > [file rootname $::env(REPORT)]_hold.txt

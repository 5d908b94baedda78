read_db $::env(DB)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built [expr {[info exists ::env(TREE)] && $::env(TREE)}]
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# SUMMARY
set report [open $::env(REPORT) w]
foreach corner {slow fast} {
  puts $report [format "%-5s setup_wns %8.3f setup_tns %10.3f hold_wns %8.3f hold_tns %9.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report

# PATHS
set base [file rootname $::env(REPORT)]
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > ${base}_setup.txt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 > ${base}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${base}_electrical.txt

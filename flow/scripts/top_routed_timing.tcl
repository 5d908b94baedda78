# Timing of the routed top, one corner and one mode a session, on the parasitics that the views step
# extracted. The partitions and SRAMs are timed by their views.
read_db $::env(DB)
foreach library $::env(LIBS) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set report [open $::env(REPORT) w]
puts $report [format "%-5s %-7s setup_wns %8.3f setup_tns %9.3f hold_wns %8.3f hold_tns %9.3f" \
  $::env(MODE) $::env(CORNER) [worst_slack -max] [total_negative_slack -max] \
  [worst_slack -min] [total_negative_slack -min]]
close $report

set base [file rootname $::env(REPORT)]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > ${base}_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > ${base}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${base}_electrical.txt

# LOOKUP READS
# The SRAM read data leaves after the falling edge on a typical-only model, so these slacks are estimates.
report_checks -path_delay max -through [get_pins gen_lane*.u_table.u_sram/dout1*] -group_path_count 8 -digits 3 \
  > ${base}_lookup.txt

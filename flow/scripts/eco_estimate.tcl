# Timing of the new read path at the slow corner, every path through a net that the patch made: before routing
# on parasitics from placement, and on the routed layout from sign-off's extracted parasitics (SPEF given).
if {[info exists ::env(DEF)]} {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $::env(DEF)
} else {
    read_db $::env(DB)
}
foreach library $::env(LIBS) {
    read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set source "extracted parasitics"
} else {
    estimate_parasitics -placement
    set source "placement parasitics"
}

set nets [get_nets {eco_status_*}]
set paths [find_timing_paths -path_delay max -through $nets -sort_by_slack -group_path_count 1]
set report [open $::env(REPORT) w]
puts $report [format "READ PATH new read path, worst setup slack at ss %.3f ns (%s)" \
    [get_property [lindex $paths 0] slack] $source]
set hold [find_timing_paths -path_delay min -through $nets -sort_by_slack -group_path_count 1]
puts $report [format "READ PATH new read path, worst hold slack at ss %.3f ns" [get_property [lindex $hold 0] slack]]
close $report
report_checks -path_delay max -through $nets -group_path_count 12 -fields {slew cap fanout} -digits 3 >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)

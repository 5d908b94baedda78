# CLOCK ARRIVAL AT THE NEW FLOPS
# For every clock net that a new flop of the lane enable ECO joined, the mean arrival of the net's other sinks
# and the new flops' own arrival, at one corner on extracted parasitics. Run on the released top with the ECO's
# list of nets, it gives the same sinks' arrival before the patch.
read_db $::env(DB)
foreach library $::env(LIBS) {
    read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RULES) -for_timing
set block [ord::get_db_block]

proc arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

if {[info exists ::env(NETS)]} {
    set channel [open $::env(NETS)]
    set nets [lmap line [split [string trim [read $channel]] \n] { lindex $line 0 }]
    close $channel
} else {
    set nets {}
    foreach inst [$block getInsts] {
        if {[string match *enable_q* [$inst getName]]} {
            lappend nets [[[$inst findITerm CLK] getNet] getName]
        }
    }
    set nets [lsort -unique $nets]
}

set report [open $::env(REPORT) w]
foreach name $nets {
    set net [$block findNet $name]
    set others {}
    set new {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        if {[string match *enable_q* [[$iterm getInst] getName]]} {
            lappend new [arrival $iterm]
        } else {
            lappend others [arrival $iterm]
        }
    }
    set mean [expr {[llength $others] ? [tcl::mathop::+ {*}$others] / [llength $others] : 0.0}]
    puts $report [format "%s sinks %d mean %.4f new %s" $name [llength $others] $mean [lmap value $new { format %.4f $value }]]
}
close $report

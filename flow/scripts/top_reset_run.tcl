# The last reset stage drives the top's 4,500 registers and the four partitions' rst_n. Left to repair, the
# partitions hang at the far end of the fanout tree that repair builds for the registers: 17 inverters and
# buffers and 6.98 ns to u_quadrant_0, against the 5.6 ns budget. The partition pins therefore get a run of their
# own from the stage's output: up the street to the band, then west and east under the partitions, with a
# buf_16 every 500 um and a tap at each pin. The run is kept from repair, which sees only the registers' part.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc reset_microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc reset_buffer {name x y input} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $output
    lappend ::reset_run_cells $inst
    return $output
}

# A run from input at the first point through the others, with a repeater every 500 um and one at the end.
proc reset_run {name input points} {
    set net $input
    set count 0
    for {set leg 1} {$leg < [llength $points]} {incr leg} {
        lassign [lindex $points $leg-1] x0 y0
        lassign [lindex $points $leg] x1 y1
        set steps [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / 500.0)))}]
        for {set step 1} {$step <= $steps} {incr step} {
            set net [reset_buffer ${name}_[incr count] [expr {$x0 + ($x1 - $x0) * $step / $steps}] \
                [expr {$y0 + ($y1 - $y0) * $step / $steps}] $net]
        }
    }
    return $net
}

# PINS AND STAGE
set pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hdn_quadrant"} {
        set iterm [$inst findITerm rst_n]
        set box [$iterm getBBox]
        lappend pins [list [reset_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [reset_microns [$box yMin]] $iterm]
    }
}
# Timing-driven placement may already have built part of the fanout tree, so the run starts at the last
# stage's own output, past every buffer and inverter of that tree. The pins carry the stage's output, so the
# tree's inverters come in pairs and the run needs none.
set reset_net [[lindex $pins 0 2] getNet]
for {set depth 0} {$depth < 40} {incr depth} {
    set stage ""
    foreach iterm [$reset_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set stage [$iterm getInst]
        }
    }
    if {$stage eq ""} { error "the partitions' rst_n has no driver" }
    set stage_master [[$stage getMaster] getName]
    if {![regexp {__(clk)?(buf|inv)_[0-9]+$} $stage_master]} break
    set reset_net [[$stage findITerm A] getNet]
}
set box [$stage getBBox]
set stage_x [reset_microns [$box xMax]]
set stage_y [reset_microns [$box yMin]]
set spine_y [expr {[lindex $pins 0 1] - 30.0}]

# RUN
set ::reset_run_cells {}
foreach entry $pins {
    [lindex $entry 2] disconnect
}
set head [reset_buffer reset_run_head [expr {$stage_x + 2.0}] $stage_y $reset_net]
set middle [reset_run reset_run_up $head [list [list $stage_x $stage_y] [list $stage_x $spine_y]]]
foreach side {west east} {
    set net $middle
    set previous [list $stage_x $spine_y]
    if {$side eq "west"} {
        set order [lsort -real -decreasing -index 0 [lmap pin $pins { if {[lindex $pin 0] < $stage_x} { set pin } else continue }]]
    } else {
        set order [lsort -real -index 0 [lmap pin $pins { if {[lindex $pin 0] >= $stage_x} { set pin } else continue }]]
    }
    foreach pin $order {
        lassign $pin x y iterm
        set net [reset_run reset_run_${side}_[[$iterm getInst] getName] $net [list $previous [list $x $spine_y]]]
        $iterm connect $net
        set previous [list $x $spine_y]
    }
}
foreach inst $::reset_run_cells {
    set_dont_touch $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set_dont_touch [$iterm getNet]
        }
    }
}
global_connect
utl::info FLW 961 "reset run: [llength $::reset_run_cells] buffers from [$stage getName] to [llength $pins] partition pins"

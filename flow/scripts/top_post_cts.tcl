set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM CLOCKS
# Each SRAM clock pin is driven from the nearest leaf of a register tree, so the SRAMs are clocked with the
# registers around them and not on a tree of their own. A run of repeaters from the leaf's buffer ends in a
# buffer at the pin, since a leaf may be several hundred um away from the SRAM's edge.
set leaves {}
foreach inst [$block getInsts] {
    # Cells of the trees below the taps, whatever buffer or inverter the tree builder chose.
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
    if {$output eq "NULL"} continue
    set registers 0
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match *sdfxtp* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    # Only a leaf of a free-running clk tree will do: a gated leaf would stop the SRAM's clock, and the AXI
    # clock's tree is another clock.
    set root [$output getName]
    if {$registers && [string match *clock_tap_* $root] && ![string match *axi_clock* $root]} {
        lappend leaves [concat [centre $inst] [list $output]]
    }
}
if {![llength $leaves]} { error "no register tree leaves found" }
foreach entry $::sram_clock_pins {
    lassign $entry name pin
    set iterm [[$block findInst $name] findITerm $pin]
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set best ""
    set distance 1e12
    foreach leaf $leaves {
        set length [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
        if {$length < $distance} {
            set distance $length
            set best $leaf
        }
    }
    lassign $best leaf_x leaf_y leaf_net
    regexp {[0-9]+} $name lane
    set net [trunk_run clock_sram_${lane}_$pin $leaf_net [list [list $leaf_x $leaf_y] [list $x $leaf_y] [list $x $y]]]
    $iterm connect $net
    utl::info FLW 941 "$name/$pin from [$leaf_net getName], [format %.0f $distance] um away"
}

# ARRIVALS
# The mean clock arrival at a sample of registers of each tap, at the slow corner, midway between early and
# late. A partition counts from its clock pin plus its own insertion delay, the mean of the minimum and
# maximum clock tree paths of its slow timing view.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set corner [lindex [lmap scene [sta::scenes] { $scene name }] 0]

proc arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at $pin"
    }
    expr {($early + $late) / 2.0}
}

proc insertion {library} {
    set channel [open $library]
    set text [read $channel]
    close $channel
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind;" $text]
        set at [string first "values(\"" $text $at]
        if {$at < 0 || [scan [string range $text [expr {$at + 8}] end] %f value] != 1} {
            error "no $kind in $library"
        }
        lappend values $value
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}
set partition_library ""
foreach library $::env(SLOW_LIB_FILES) {
    if {[string match *hdn_quadrant* $library]} {
        set partition_library $library
    }
}
set partition_insertion [insertion $partition_library]
utl::info FLW 942 "partition insertion delay [format %.3f $partition_insertion] ns from $partition_library"

# Registers below each register tap, found through the clock nets, sampled to at most 150 a tap.
proc tap_registers {tap} {
    set block [ord::get_db_block]
    set found {}
    set inst [$block findInst $tap]
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
    }
    set nets [list [$output getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match *sdfxtp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found "[$inst getName]/CLK"
            } elseif {[regexp {sdlclkp} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {clkbuf|clkinv|__buf_|__inv_} $master] && [[$iterm getMTerm] getName] eq "A"} {
                set output [$inst findITerm X]
                if {$output eq "NULL"} { set output [$inst findITerm Y] }
                if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    set step [expr {max(1, [llength $found] / 150)}]
    set sample {}
    for {set index 0} {$index < [llength $found]} {incr index $step} {
        lappend sample [lindex $found $index]
    }
    return $sample
}

# Each clock gate counts as a tap of its own, in place of the gate taps, because the gated trees differ in
# depth by up to 1.5 ns: a gate's registers can lie in two groups up to 700 um apart, one by the SRAM data
# that they take and one by the lane stage.
set gate_taps {}
foreach {name tap} $::clock_taps {
    if {![string match *_gates $name]} continue
    set nets [list [[[$block findInst [lindex $tap 0]] findITerm X] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
                dict set gate_taps [$inst getName] [list [$inst getName] gate]
            } elseif {[string match clkbuf_* [$inst getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    set ::clock_taps [dict remove $::clock_taps $name]
}
set ::clock_taps [dict merge $::clock_taps $gate_taps]
utl::info FLW 947 "[dict size $gate_taps] clock gates balanced as taps of their own"

set samples {}
foreach {name tap} $::clock_taps {
    lassign $tap cell kind
    if {$kind eq "partition"} {
        dict set samples $name [list "$name/clk"]
    } else {
        set registers [tap_registers $cell]
        if {![llength $registers]} {
            utl::warn FLW 948 "$name clocks no register and is left out of the balance"
            set ::clock_taps [dict remove $::clock_taps $name]
            continue
        }
        dict set samples $name $registers
    }
}

proc tap_arrivals {samples corner insertion} {
    set arrivals {}
    foreach {name tap} $::clock_taps {
        set kind [lindex $tap 1]
        set clock [expr {$kind eq "axi" ? "s_axi_aclk" : "clk"}]
        set times [lmap pin [dict get $samples $name] { arrival $pin $clock $corner }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        if {$kind eq "partition"} {
            set mean [expr {$mean + $insertion}]
        }
        dict set arrivals $name $mean
    }
    return $arrivals
}

# BALANCE
# Delay cells go in front of a tap, or in front of the hub or the partition spine for the delay that every tap
# behind it lacks, until each tap's registers are within 0.1 ns of the latest and the AXI clock's registers
# within 0.1 ns of the strip's clk registers. Cells are chosen by their nominal delay at the slow corner and
# never for more than is lacking, so no tap overtakes the latest.
set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2 0.85
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.45
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.30
    sky130_fd_sc_hd__clkbuf_1 0.12
}

proc insert_delay {target cell} {
    set block [ord::get_db_block]
    set inst [$block findInst $target]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
    }
    set net [$input getNet]
    set count [llength [lsearch -all $::clock_trunk_cells clock_delay_*]]
    set name clock_delay_$count
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set box [$inst getBBox]
    $delay setLocation [expr {[$box xMin] - 3000 * (1 + $count % 4)}] [$box yMin]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$delay findITerm X] connect $output
    $inst setDoNotTouch 0
    $input disconnect
    $input connect $output
    $inst setDoNotTouch 1
    $delay setDoNotTouch 1
    lappend ::clock_trunk_cells $name
}

# Cells for a delay, largest first, that add up to no more than it.
proc fill_delay {target needed cells} {
    set added 0.0
    foreach {cell nominal} $cells {
        while {$needed - $added >= $nominal} {
            insert_delay $target $cell
            set added [expr {$added + $nominal}]
        }
    }
    if {$added > 0} {
        utl::info FLW 943 "[format %.2f $added] ns of delay cells in front of $target for [format %.3f $needed] ns"
    }
    return $added
}

proc measure {samples corner insertion round} {
    global_connect
    estimate_parasitics -placement
    set arrivals [tap_arrivals $samples $corner $insertion]
    set text [join [lmap {name time} $arrivals { format "%s %.3f" $name $time }] ", "]
    utl::info FLW 944 "round $round arrivals (ns): $text"
    return $arrivals
}

set tolerance 0.1
for {set round 0} {$round < 4} {incr round} {
    set arrivals [measure $samples $corner $partition_insertion $round]
    set clock_arrivals [dict remove $arrivals axi_clock]
    set latest [tcl::mathfunc::max {*}[dict values $clock_arrivals]]
    set lacking [dict map {name time} $clock_arrivals { expr {$latest - $time} }]
    set register_common 1e12
    set partition_common 1e12
    dict for {name gap} $lacking {
        if {[lindex [dict get $::clock_taps $name] 1] eq "partition"} {
            set partition_common [expr {min($partition_common, $gap)}]
        } else {
            set register_common [expr {min($register_common, $gap)}]
        }
    }
    set added 0.0
    set register_common [fill_delay clock_hub $register_common $delay_cells]
    set partition_common [fill_delay $::clock_partition_head $partition_common $delay_cells]
    dict for {name gap} $lacking {
        set kind [lindex [dict get $::clock_taps $name] 1]
        set common [expr {$kind eq "partition" ? $partition_common : $register_common}]
        if {$gap - $common > $tolerance} {
            set added [expr {$added + [fill_delay [lindex [dict get $::clock_taps $name] 0] [expr {$gap - $common}] $delay_cells]}]
        }
    }
    set axi_gap [expr {[dict get $arrivals axi] + [dict get $lacking axi] - [dict get $arrivals axi_clock]}]
    if {$axi_gap > $tolerance} {
        set added [expr {$added + [fill_delay axi_clock_tap $axi_gap $delay_cells]}]
    }
    if {$added + $register_common + $partition_common == 0.0} break
}
set arrivals [measure $samples $corner $partition_insertion final]
set report [open $::env(REPORTS_DIR)/4_clock_taps.txt w]
puts $report "partition insertion delay at the slow corner: [format %.3f $partition_insertion] ns"
dict for {name time} $arrivals {
    puts $report [format "%-16s %-10s %6.3f ns" $name [lindex [dict get $::clock_taps $name] 1] $time]
}
puts $report "trunk cells: [llength $::clock_trunk_cells]"
close $report
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which is known only once the tree
# stands, so the constraints are read again.
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper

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
foreach name $::clock_trunk_cells {
    [$block findInst $name] setPlacementStatus FIRM
}
check_placement -verbose

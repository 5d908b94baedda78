# The flow sources this script inside a procedure, so what the procedures below share is global.
global dbu flops sites reached served bin_weight bin_axi axi_groups chosen min_spacing row_orient row_height site_width \
    core_left core_bottom taken row_spans
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# GROUP MIX
# Kind, cell, count and the tie output that holds its inputs. Gates are the smallest of their kind, and the
# buffers size 4, so that an ECO can drive a few hundred um of wire from them. The flops are the scan flop that
# the scan swap gives a plain flop of size 1, behind the group's clock gate.
set spare_kinds {
    inv   sky130_fd_sc_hd__inv_2    3 LO
    nand2 sky130_fd_sc_hd__nand2_1  2 LO
    nor2  sky130_fd_sc_hd__nor2_1   2 HI
    aoi21 sky130_fd_sc_hd__a21oi_1  2 LO
    oai21 sky130_fd_sc_hd__o21ai_1  2 HI
    mux2  sky130_fd_sc_hd__mux2_1   1 HI
    xor2  sky130_fd_sc_hd__xor2_1   1 HI
    buf   sky130_fd_sc_hd__buf_4    2 LO
    gate  sky130_fd_sc_hd__sdlclkp_1 1 LO
    flop  sky130_fd_sc_hd__sdfxtp_1 2 LO
}
set tie_master sky130_fd_sc_hd__conb_1

# GROUP COUNT
# 56 groups of 19 (1,064 cells), 2.2% of the 49,243 standard cells without fill of release 2.0's routed top.
# About 40 groups cover the flops and 13 give each flop of the AXI slave four within reach, and the few left go
# where flops are densest.
set group_count 56

# REACH
# Every top flop must have a whole group within 200 um (Manhattan). Sites are chosen within 160 um of the flops
# they serve, which leaves 20 um for the spread of a group's cells about its site and 20 um for legalization.
set reach 160.0
set site_step 20.0
set bin_size 10.0
set min_spacing 60.0

# KEEP-OUTS
# Macros with their 5 um halo, hard blockages (the notch), and the soft blockages of the channels between two
# macros (SRAM rows and partitions). The west arm's soft blockages stay open, because the lane stages of lanes 0
# to 3 can be served only from there. The lane stages' guides are used only for flops that no site outside
# them reaches.
set clearance 15.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}

proc in_box {x y boxes {margin 0.0}} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x >= $left - $margin && $x <= $right + $margin && $y >= $bottom - $margin && $y <= $top + $margin} {
            return 1
        }
    }
    return 0
}

set channels {}
set keep_out [lmap box $macros { lassign $box left bottom right top; list [expr {$left - 5.0}] [expr {$bottom - 5.0}] \
    [expr {$right + 5.0}] [expr {$top + 5.0}] }]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set left [microns [$box xMin]]
    set bottom [microns [$box yMin]]
    set right [microns [$box xMax]]
    set top [microns [$box yMax]]
    set middle_x [expr {($left + $right) / 2.0}]
    set middle_y [expr {($bottom + $top) / 2.0}]
    set channel [expr {([in_box $middle_x [expr {$bottom - 6.0}] $macros] && [in_box $middle_x [expr {$top + 6.0}] $macros]) \
        || ([in_box [expr {$left - 6.0}] $middle_y $macros] && [in_box [expr {$right + 6.0}] $middle_y $macros])}]
    if {![$blockage isSoft]} {
        lappend keep_out [list $left $bottom $right $top]
    } elseif {$channel} {
        lappend channels [list $left $bottom $right $top]
    }
}

set guides {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend guides [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}

# FLOPS
# Every flop of the top's own logic, in 10 um bins, with the AXI slave's counted apart. A flop that global
# placement left over a macro is counted at the nearest edge of that macro, where legalization will put it.
set axi_slave u_axi_regs
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp {__s?e?df} [$master getName]]} {
        lappend flops $inst
    }
}
set bins [dict create]
foreach flop $flops {
    set box [$flop getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach macro $macros {
        lassign $macro left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set edges [list [list [expr {$x - $left}] [expr {$left - 1.0}] $y] [list [expr {$right - $x}] [expr {$right + 1.0}] $y] \
                [list [expr {$y - $bottom}] $x [expr {$bottom - 1.0}]] [list [expr {$top - $y}] $x [expr {$top + 1.0}]]]
            lassign [lindex [lsort -real -index 0 $edges] 0] -> x y
        }
    }
    set key [list [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]]
    if {![dict exists $bins $key]} {
        dict set bins $key [list [expr {([lindex $key 0] + 0.5) * $bin_size}] [expr {([lindex $key 1] + 0.5) * $bin_size}] 0 [$flop getName] 0]
    }
    lassign [dict get $bins $key] centre_x centre_y weight name axi_weight
    if {[string match $axi_slave.* [$flop getName]]} {
        incr axi_weight
    }
    dict set bins $key [list $centre_x $centre_y [expr {$weight + 1}] $name $axi_weight]
}
set bin_x {}
set bin_y {}
set bin_weight {}
set bin_flop {}
set bin_axi {}
foreach {key bin} $bins {
    lassign $bin x y weight name axi_weight
    lappend bin_x $x
    lappend bin_y $y
    lappend bin_weight $weight
    lappend bin_flop $name
    lappend bin_axi $axi_weight
}
if {[tcl::mathop::+ {*}$bin_axi] == 0} {
    utl::error FLW 995 "spare cells: no flop of $axi_slave found"
}
set cell_size [expr {2.0 * $reach}]
set buckets [dict create]
for {set index 0} {$index < [llength $bin_x]} {incr index} {
    dict lappend buckets [list [expr {int([lindex $bin_x $index] / $cell_size)}] [expr {int([lindex $bin_y $index] / $cell_size)}]] $index
}

# CANDIDATE SITES
# A 20 um grid over the core, each site with the flop bins that it reaches.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set sites {}
set reached {}
set open_sites {}
set channel_sites {}
set guide_sites {}
for {set x [expr {$core_left + $clearance}]} {$x <= $core_right - $clearance} {set x [expr {$x + $site_step}]} {
    for {set y [expr {$core_bottom + $clearance}]} {$y <= $core_top - $clearance} {set y [expr {$y + $site_step}]} {
        if {[in_box $x $y $keep_out $clearance]} continue
        set in_channel [in_box $x $y $channels $clearance]
        if {$in_channel && ([in_box $x $y $channels -$clearance] == 0)} continue
        set near {}
        set column [expr {int($x / $cell_size)}]
        set row [expr {int($y / $cell_size)}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
                if {![dict exists $buckets $key]} continue
                foreach index [dict get $buckets $key] {
                    if {abs([lindex $bin_x $index] - $x) + abs([lindex $bin_y $index] - $y) <= $reach} {
                        lappend near $index
                    }
                }
            }
        }
        if {[llength $near]} {
            if {$in_channel} {
                lappend channel_sites [llength $sites]
            } elseif {[in_box $x $y $guides]} {
                lappend guide_sites [llength $sites]
            } else {
                lappend open_sites [llength $sites]
            }
            lappend sites [list $x $y]
            lappend reached $near
        }
    }
}

# SITE CHOICE
# Greedy: the site with the best score is taken, then the next. Scores only fall as groups are added, so a
# stored score is an upper bound and only the leading site needs scoring again.
set served [lrepeat [llength $bin_x] 0]
set chosen {}

proc cover_score {site} {
    global reached served bin_weight
    set score 0
    foreach index [lindex $reached $site] {
        if {[lindex $served $index] == 0} {
            incr score [lindex $bin_weight $index]
        }
    }
    return $score
}

# Too close to a chosen site
proc crowded {site} {
    global sites chosen min_spacing
    lassign [lindex $sites $site] x y
    foreach other $chosen {
        lassign [lindex $sites $other] other_x other_y
        if {abs($other_x - $x) + abs($other_y - $y) < $min_spacing} {
            return 1
        }
    }
    return 0
}

# AXI slave flops short of their groups
proc axi_score {site} {
    global reached served bin_axi axi_groups
    if {[crowded $site]} {
        return 0
    }
    set score 0
    foreach index [lindex $reached $site] {
        if {[lindex $served $index] < $axi_groups} {
            incr score [lindex $bin_axi $index]
        }
    }
    return $score
}

# Flops already served by several groups count less, so the rest go where flops are dense and few groups reach.
proc density_score {site} {
    global reached served bin_weight
    if {[crowded $site]} {
        return 0.0
    }
    set score 0.0
    foreach index [lindex $reached $site] {
        set score [expr {$score + [lindex $bin_weight $index] / pow(1.0 + [lindex $served $index], 2)}]
    }
    return $score
}

proc choose_sites {limit score candidates} {
    global chosen served reached
    set queue {}
    foreach site $candidates {
        if {$site ni $chosen} {
            lappend queue [list [$score $site] $site]
        }
    }
    set queue [lsort -real -decreasing -index 0 $queue]
    set taken 0
    while {$taken < $limit && [llength $queue]} {
        set site [lindex $queue 0 1]
        set value [$score $site]
        set queue [lrange $queue 1 end]
        if {$value <= 0} continue
        if {[llength $queue] && $value < [lindex $queue 0 0]} {
            set position [lsearch -real -sorted -decreasing -index 0 -bisect $queue $value]
            set queue [linsert $queue [expr {$position + 1}] [list $value $site]]
            continue
        }
        lappend chosen $site
        foreach index [lindex $reached $site] {
            lset served $index [expr {[lindex $served $index] + 1}]
        }
        incr taken
    }
    return $taken
}

set cover_groups [choose_sites $group_count cover_score $open_sites]
incr cover_groups [choose_sites [expr {$group_count - $cover_groups}] cover_score $guide_sites]
incr cover_groups [choose_sites [expr {$group_count - $cover_groups}] cover_score $channel_sites]
set unserved {}
for {set index 0} {$index < [llength $bin_x]} {incr index} {
    if {[lindex $served $index] == 0} {
        lappend unserved [format "%s (%.0f, %.0f)" [lindex $bin_flop $index] [lindex $bin_x $index] [lindex $bin_y $index]]
    }
}
if {[llength $unserved]} {
    utl::warn FLW 991 "spare cells: [llength $unserved] flop bins have no site within $reach um, such as [lrange $unserved 0 4]"
}

# Release 2.1's change in the AXI slave took all three groups there. Each of its flops now gets four within
# reach, so that a change of that size leaves it one whole.
set axi_groups 4
set axi_added [choose_sites [expr {$group_count - $cover_groups}] axi_score $open_sites]
incr axi_added [choose_sites [expr {$group_count - $cover_groups - $axi_added}] axi_score $channel_sites]
set short {}
for {set index 0} {$index < [llength $bin_x]} {incr index} {
    if {[lindex $bin_axi $index] && [lindex $served $index] < $axi_groups} {
        lappend short [format "%s (%.0f, %.0f) %d" [lindex $bin_flop $index] [lindex $bin_x $index] [lindex $bin_y $index] \
            [lindex $served $index]]
    }
}
if {[llength $short]} {
    utl::warn FLW 996 "spare cells: [llength $short] flop bins of $axi_slave have fewer than $axi_groups sites within $reach um, such as [lrange $short 0 4]"
}

set density_groups [choose_sites [expr {$group_count - $cover_groups - $axi_added}] density_score $open_sites]
utl::info FLW 992 "spare cells: $cover_groups groups cover the flops, $axi_added more for $axi_slave, $density_groups more where they are densest"

# GROUPS
# Cells are named spare_gNN_KIND_I, and groups are numbered from south to north. Each group is laid out in three
# rows about its site, with its tie cell in the middle, at legal places that no later step moves. A group whose
# site lies in a lane stage's guide joins no group of the guide: the guides are inclusive, so cells outside
# their group may stand in them.
set site_master [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set clock_net [[$block findBTerm clk] getNet]

proc place_cell {inst x y} {
    global dbu row_orient row_height site_width core_left core_bottom
    set column [expr {round(($x - $core_left) / $site_width)}]
    set row [expr {round(($y - $core_bottom) / $row_height)}]
    set row_y [expr {round(($core_bottom + $row * $row_height) * $dbu)}]
    # The orientation first: a mirrored cell set after its place would be drawn about its origin, a row lower.
    if {[dict exists $row_orient $row_y]} {
        $inst setOrient [dict get $row_orient $row_y]
    }
    $inst setLocation [expr {round(($core_left + $column * $site_width) * $dbu)}] $row_y
    $inst setPlacementStatus PLACED
}

# FREE PLACES
# Taken stretches of each row, by the row's lower edge in dbu: fixed cells (the taps) at first, then each spare
# cell as it is set. Places outside every row are not free.
set taken [dict create]
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y [expr {round($row_height * $dbu)}]} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}

# The first x at or after x (um, snapped to a site) where width um are free in the row at y, or "" if the row
# has none within 40 um.
proc free_place {x y width} {
    global dbu taken row_spans row_height site_width core_left core_bottom
    set row_y [expr {round(($core_bottom + round(($y - $core_bottom) / $row_height) * $row_height) * $dbu)}]
    if {![dict exists $row_spans $row_y]} {
        return ""
    }
    set step [expr {round($site_width * $dbu)}]
    set left [expr {round(($core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width) * $dbu)}]
    set span [expr {round($width * $dbu)}]
    set limit [expr {$left + round(40.0 * $dbu)}]
    set others [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
    while {$left <= $limit} {
        set right [expr {$left + $span}]
        set inside 0
        foreach piece [dict get $row_spans $row_y] {
            if {$left >= [lindex $piece 0] && $right <= [lindex $piece 1]} {
                set inside 1
            }
        }
        set clash ""
        foreach piece $others {
            if {$left < [lindex $piece 1] && $right > [lindex $piece 0]} {
                set clash $piece
                break
            }
        }
        if {$inside && $clash eq ""} {
            return [list [expr {double($left) / $dbu}]]
        }
        if {$clash ne ""} {
            set next [lindex $clash 1]
            set left [expr {$left + (($next - $left + $step - 1) / $step) * $step}]
        } else {
            incr left $step
        }
    }
    return ""
}

proc take_place {x y width} {
    global dbu taken
    dict lappend taken [expr {round($y * $dbu)}] [list [expr {round($x * $dbu)}] [expr {round(($x + $width) * $dbu)}]]
}

set chosen [lmap entry [lsort -real -index 1 [lsort -real -index 0 [lmap site $chosen { concat [lindex $sites $site] $site }]]] {
    lindex $entry 2
}]

set created 0
set area 0.0
set report [open $::env(REPORTS_DIR)/3_spares.txt w]
set group 0
foreach site $chosen {
    lassign [lindex $sites $site] site_x site_y
    set prefix [format spare_g%02d $group]
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie_0]
    set tie_nets [dict create]
    foreach output {LO HI} {
        set net [odb::dbNet_create $block ${prefix}_tie_[string tolower $output]]
        [$tie findITerm $output] connect $net
        dict set tie_nets $output $net
    }

    set cells {}
    foreach {kind master_name count level} $spare_kinds {
        set master [$db findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
            lappend cells $inst
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            if {$kind eq "gate"} {
                # Every input of the gate, its clock included, is tied low, so its flops take no clock edge in
                # any mode and the clock tree does not reach them. On the tree, 52 gates cost 1.5 mW of clock
                # power. A change that uses a flop connects the gate's clock to the nearest leaf of its domain,
                # ties its enable high and stitches the flop into that domain's chain.
                foreach pin {CLK GATE SCE} {
                    [$inst findITerm $pin] connect [dict get $tie_nets $level]
                }
                set gated_net [odb::dbNet_create $block ${prefix}_gclk]
                [$inst findITerm GCLK] connect $gated_net
                continue
            }
            if {$kind eq "flop"} {
                # The flops stay free of dont_touch like the gate, and out of the scan chains.
                [$inst findITerm CLK] connect $gated_net
                foreach pin {D SCD SCE} {
                    [$inst findITerm $pin] connect [dict get $tie_nets $level]
                }
                [$inst findITerm Q] connect [odb::dbNet_create $block ${prefix}_flop_${index}_q]
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [dict get $tie_nets $level]
                }
            }
            $inst setDoNotTouch 1
        }
    }
    set area [expr {$area + [microns [[$tie getMaster] getWidth]] * [microns [[$tie getMaster] getHeight]]}]
    $tie setDoNotTouch 1
    foreach net [dict values $tie_nets] {
        $net setDoNotTouch 1
    }

    # Three rows of equal width about the site, the tie cell at the centre of the middle row. Each cell takes
    # the first free stretch of its row at or after its place, clear of taps and of cells already set, and the
    # tie cell keeps a site free on either side. The cells are set FIRM at those legal places, so that no later
    # legalization spreads the group: in the release run legalization had spread one group to 70 um about its
    # site, which cost a flop its reach.
    set width 0.0
    foreach inst $cells {
        set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
    }
    set row_width [expr {$width / 3.0 + 4.0}]
    set middle [expr {[llength $cells] / 2}]
    set cells [linsert $cells $middle $tie]
    set row 0
    set x [expr {$site_x - $row_width / 2.0}]
    foreach inst $cells {
        set cell_width [microns [[$inst getMaster] getWidth]]
        set padding [expr {$inst eq $tie ? $site_width : 0.0}]
        while 1 {
            if {$x + $cell_width > $site_x + $row_width / 2.0 + 6.0 && $row < 2} {
                incr row
                set x [expr {$site_x - $row_width / 2.0}]
            }
            set free [free_place [expr {$x - $padding}] [expr {$site_y + ($row - 1) * $row_height}] \
                [expr {$cell_width + 2.0 * $padding}]]
            if {$free ne ""} break
            if {$row == 2} {
                utl::error FLW 994 "spare cells: no free place for [$inst getName] near ($site_x, $site_y)"
            }
            incr row
            set x [expr {$site_x - $row_width / 2.0}]
        }
        set x [expr {[lindex $free 0] + $padding}]
        place_cell $inst $x [expr {$site_y + ($row - 1) * $row_height}]
        set box [$inst getBBox]
        take_place [expr {[microns [$box xMin]] - $padding}] [microns [$box yMin]] [expr {$cell_width + 2.0 * $padding}]
        $inst setPlacementStatus FIRM
        set x [expr {[microns [$box xMax]] + $padding}]
        incr created
    }
    set served_flops 0
    set served_axi 0
    for {set index 0} {$index < [llength $bin_x]} {incr index} {
        if {abs([lindex $bin_x $index] - $site_x) + abs([lindex $bin_y $index] - $site_y) <= $reach} {
            incr served_flops [lindex $bin_weight $index]
            incr served_axi [lindex $bin_axi $index]
        }
    }
    puts $report [format "%s  site %7.1f %7.1f  flops within %.0f um: %4d, of %s: %d" $prefix $site_x $site_y $reach \
        $served_flops $axi_slave $served_axi]
    incr group
}
close $report
global_connect
utl::info FLW 993 [format "spare cells: %d groups, %d cells, %.0f um2, for %d flops" $group $created $area [llength $flops]]

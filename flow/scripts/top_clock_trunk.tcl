source flow/scripts/tie_padding.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock buffer of the trunk, placed at x y and driven by input. Its output net is returned. The trunk is
# kept from resizing and from the tree builder, which only builds below the taps.
proc trunk_buffer {name master x y input} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "cannot create $name" }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    lappend ::clock_trunk_cells $name
    return $output
}

# FLOORPLAN FIGURES
set srams {}
set partitions {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        lappend srams $inst
    } elseif {$master eq "hdn_quadrant"} {
        lappend partitions $inst
    }
}
set sram_boxes [lmap inst $srams { set box [$inst getBBox]; list [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]] }]
set west_column [tcl::mathfunc::min {*}[lmap box $sram_boxes { lindex $box 0 }]]
set west_column_right [tcl::mathfunc::min {*}[lmap box $sram_boxes { lindex $box 2 }]]
set east_column [tcl::mathfunc::max {*}[lmap box $sram_boxes { lindex $box 0 }]]
set east_column_right [tcl::mathfunc::max {*}[lmap box $sram_boxes { lindex $box 2 }]]
set row_bottoms [lsort -real -unique [lmap box $sram_boxes { lindex $box 1 }]]
set row_tops [lsort -real -unique [lmap box $sram_boxes { lindex $box 3 }]]
set partition_bottom [tcl::mathfunc::min {*}[lmap inst $partitions { microns [[$inst getBBox] yMin] }]]
set core [$block getCoreArea]
set core_right [microns [$core xMax]]
set street_x [expr {($west_column_right + $east_column) / 2.0}]
set axi_x [expr {($east_column_right + $core_right) / 2.0}]
set band_y [expr {([lindex $row_tops end] + $partition_bottom) / 2.0}]
set channels [lmap top [lrange $row_tops 0 end-1] bottom [lrange $row_bottoms 1 end] { expr {($top + $bottom) / 2.0} }]
lassign $channels channel_01 channel_12 channel_23
set notch_y 0.0
foreach point [[$block getDieAreaPolygon] getPoints] {
    set y [microns [expr {[llength $point] == 2 ? [lindex $point 1] : [$point getY]}]]
    set x [microns [expr {[llength $point] == 2 ? [lindex $point 0] : [$point getX]}]]
    if {$x > 0 && $y > 0 && $x < $core_right && $y < [microns [[$block getDieArea] yMax]]} {
        set notch_x $x
        set notch_y $y
    }
}
set strip_x [expr {($notch_x + 10.0 + $west_column - 5.0) / 2.0}]

# SINK GROUPS
# Every sink of clk goes to a tap of its area: the feed band, the north and south halves of the lookup street,
# the lane stages (the notch strip, the channel mouths up to 150 um east of the west column and the west arm)
# and the AXI strip. The clock gates of an area have a tap of their own, which the post-tree step runs earlier
# than the free-running registers by the delay through the gates and their trees. The SRAMs' clock pins are
# taken off the net here and hang on the register trees once they stand.
set clock_net [[$block findBTerm clk] getNet]
set groups [dict create]
foreach area {band street_north street_south lanes axi} {
    dict set groups $area {}
    dict set groups ${area}_gates {}
}
set ::sram_clock_pins {}
set partition_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
        continue
    }
    if {$master eq "hdn_quadrant"} {
        lappend partition_pins $iterm
        continue
    }
    lassign [centre $inst] x y
    if {$y >= [lindex $row_tops end]} {
        set group band
    } elseif {$x >= $east_column_right} {
        set group axi
    } elseif {$x < $west_column + 150.0} {
        set group lanes
    } elseif {$y >= $channel_12} {
        set group street_north
    } else {
        set group street_south
    }
    if {[string match *sdlclkp* $master]} {
        append group _gates
    }
    dict lappend groups $group $iterm
}

# TRUNK
# The root sits at the clk pin. One branch runs west along the band past each partition's clock pin, with a tap
# under every pin, and the other to a hub at the street's north end, which feeds the five register taps. Every
# run has a repeater at least every 250 um, which keeps the clock slew under its limit at the slow corner. The
# post-tree step delays the register branch until the partitions lead by their own insertion delay.
set ::clock_trunk_cells {}
set ::clock_taps {}
set repeater_step 250.0

# A run of repeaters from input along the points given, the first of which is where input is driven. The run
# has a repeater at least every 250 um, and at its last point too unless end is 0, where the caller puts a tap.
proc trunk_run {name input points {end 1}} {
    set net $input
    set count 0
    set legs [expr {[llength $points] - 1}]
    for {set leg 1} {$leg <= $legs} {incr leg} {
        lassign [lindex $points $leg-1] x0 y0
        lassign [lindex $points $leg] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set steps [expr {max(1, int(ceil($length / $::repeater_step)))}]
        set last [expr {$leg == $legs && !$end ? $steps - 1 : $steps}]
        for {set step 1} {$step <= $last} {incr step} {
            set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
            set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
            set net [trunk_buffer ${name}_[incr count] sky130_fd_sc_hd__clkbuf_16 $x $y $net]
        }
    }
    return $net
}
set ::repeater_step $repeater_step

set clock_pin_y [microns [[[$block findBTerm clk] getBBox] yMin]]
set root [trunk_buffer clock_root sky130_fd_sc_hd__clkbuf_16 [expr {$core_right - 8.0}] $clock_pin_y $clock_net]
foreach iterm [concat $partition_pins {*}[dict values $groups]] {
    $iterm disconnect
}

# Partition branch
set pins [lsort -real -decreasing -index 0 [lmap iterm $partition_pins {
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $iterm [[$iterm getInst] getName] }]]
set spine_y [expr {$partition_bottom - 12.0}]
set spine $root
set previous [list [expr {$core_right - 8.0}] $clock_pin_y]
foreach entry $pins {
    lassign $entry x iterm name
    set spine [trunk_run clock_spine_$name $spine [list $previous [list $x $spine_y]]]
    set previous [list $x $spine_y]
    set tap [trunk_buffer clock_tap_$name sky130_fd_sc_hd__clkbuf_8 $x [expr {$partition_bottom - 5.0}] $spine]
    $iterm connect $tap
    dict set ::clock_taps $name [list clock_tap_$name partition]
}
set ::clock_partition_head clock_spine_[lindex $pins 0 2]_1

# Register branch
set hub_y [expr {$band_y - 25.0}]
set hub_input [trunk_run clock_feed $root [list [list [expr {$core_right - 8.0}] $clock_pin_y] [list $street_x $hub_y]] 0]
set hub [trunk_buffer clock_hub sky130_fd_sc_hd__clkbuf_16 $street_x $hub_y $hub_input]
set axi_y 0.0
foreach iterm [dict get $groups axi] {
    set axi_y [expr {$axi_y + [lindex [centre [$iterm getInst]] 1]}]
}
set axi_y [expr {$axi_y / max(1, [llength [dict get $groups axi]])}]
set branches [list \
    band [list [list $street_x $hub_y] [list $street_x [expr {$band_y + 5.0}]]] \
    street_north [list [list $street_x $hub_y] [list $street_x $channel_23]] \
    street_south [list [list $street_x $hub_y] [list $street_x $channel_01]] \
    lanes [list [list $street_x $hub_y] [list $strip_x $hub_y] [list $strip_x [expr {$notch_y + 15.0}]]] \
    axi [list [list $street_x $hub_y] [list $axi_x $hub_y] [list $axi_x $axi_y]]]
# Each branch starts at a buffer of its own beside the hub, so the hub drives five short stubs and not five
# long runs.
set offset 0.0
foreach {group points} $branches {
    set offset [expr {$offset + 6.0}]
    set head [trunk_buffer clock_${group}_head sky130_fd_sc_hd__clkbuf_16 [expr {$street_x + $offset}] $hub_y $hub]
    set input [trunk_run clock_${group} $head [lreplace $points 0 0 [list [expr {$street_x + $offset}] $hub_y]] 0]
    lassign [lindex $points end] x y
    foreach tap_group [list $group ${group}_gates] {
        if {![llength [dict get $groups $tap_group]]} continue
        set tap [trunk_buffer clock_tap_$tap_group sky130_fd_sc_hd__clkbuf_16 $x $y $input]
        foreach iterm [dict get $groups $tap_group] {
            $iterm connect $tap
        }
        dict set ::clock_taps $tap_group [list clock_tap_$tap_group register]
        utl::info FLW 931 "clock tap $tap_group: [llength [dict get $groups $tap_group]] sinks at [format {%.1f %.1f} $x $y]"
    }
}

# AXI CLOCK
# s_axi_aclk gets a root at its pin and one tap in the AXI strip. The post-tree step delays it to the clk
# tap of the strip, because the crossing paths assume aligned edges.
set axi_clock [[$block findBTerm s_axi_aclk] getNet]
set axi_sinks [$axi_clock getITerms]
set axi_pin_y [microns [[[$block findBTerm s_axi_aclk] getBBox] yMin]]
set axi_root [trunk_buffer axi_clock_root sky130_fd_sc_hd__clkbuf_8 [expr {$core_right - 8.0}] $axi_pin_y $axi_clock]
foreach iterm $axi_sinks {
    $iterm disconnect
}
set axi_input [trunk_run axi_clock $axi_root [list [list [expr {$core_right - 8.0}] $axi_pin_y] \
    [list [expr {$axi_x + 20.0}] $axi_pin_y] [list [expr {$axi_x + 20.0}] $axi_y]] 0]
set axi_tap [trunk_buffer axi_clock_tap sky130_fd_sc_hd__clkbuf_8 [expr {$axi_x + 20.0}] $axi_y $axi_input]
foreach iterm $axi_sinks {
    $iterm connect $axi_tap
}
dict set ::clock_taps axi_clock [list axi_clock_tap axi]
global_connect

# TREES
# The tree builder works on the register taps and on every gated clock below them.
set tree_nets {}
foreach {name tap} $::clock_taps {
    if {[lindex $tap 1] ne "partition"} {
        lappend tree_nets [lindex $tap 0]_net
    }
}
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend tree_nets [$gated getName]
        }
    }
}
foreach name $::clock_trunk_cells {
    set_dont_touch [$block findInst $name]
}
# The trees aim at 0.14 ns at the register pins: with the default aim, four fifths of the 0.23 ns limit, the
# extracted slews at the slow corner came out at 0.26 ns on the median. No tree wire runs over 150 um, since
# the router's detours round the notch corner took the gated trees of lanes 6 and 7 to 0.8 ns. For the same
# reason the tree nets take no wider spacing: with it, one such net went 2.4 mm round a 0.3 mm gap.
set ::env(CTS_ARGS) "-clk_nets {$tree_nets} -repair_clock_nets -max_skew 0.15 -max_slew 0.14 -distance_between_buffers 150 -apply_ndr none"
utl::info FLW 932 "clock trunk: [llength $::clock_trunk_cells] cells, trees on [llength $tree_nets] nets"

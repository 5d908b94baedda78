# METAL-ONLY PATCH FROM THE SPARE CELLS
# The patch comes from flow/scripts/eco_spare_cone.py as two lists: changed register inputs with the net that
# they now take, and cells of the spare kinds. No cell is created, moved or resized: each cell of the patch is
# a free spare of its kind, and long connections run through spare buffers.
source $::env(PATCH)
read_db $::env(BASE_DB)
read_liberty $::env(LIB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_DIR)

# The first repeater sits within reach of a weak driver, and each further one drives at most one step of wire,
# measured round the macros. Hops of 1,300 and 1,090 um, measured straight, came to 1.72 and 1.53 ns of slew
# at ss after routing round the SRAM columns, about 1,600 and 1,450 um round them.
set first_reach_um 250.0
set step_um 1250.0
set min_gain_um 200.0

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc layout_name {name} {
    string map {[ \\[ ] \\]} $name
}

set output_pins {X Y}

# FREE SPARES
# A spare is free while every input is on its group's tie nets and its output drives nothing.
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_g([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> group kind]} continue
    if {$kind in {tie flop gate}} continue
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_g*_tie_* [$net getName]]} { set tied 0 }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set tied 0
        }
    }
    if {$tied} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}

# BLOCKED PINS
# The release routing may run met1 of other nets over a spare's output pin, which it left unconnected, and the
# router then finds no access to that pin. A pin is taken as open where a point of its li1 shapes, at a 0.1 um
# step and 0.085 um inside them, has no met1 of another net within 0.26 um (half a contact, its met1 enclosure
# and met1 spacing). Spares without such a point are left out. The inputs had their tie nets' access, and the
# tie nets of a group that the patch uses are routed again. Only nets whose wires reach a group are read.
set group_boxes {}
dict for {master insts} $free {
    foreach inst $insts {
        regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
        set box [$inst getBBox]
        if {[dict exists $group_boxes $group]} {
            lassign [dict get $group_boxes $group] x0 y0 x1 y1
            dict set group_boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set group_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
set clearance [expr {int(0.26 * $dbu)}]
set inset [expr {int(0.085 * $dbu)}]
set grid_step [expr {int(0.1 * $dbu)}]
set pins {}
dict for {master insts} $free {
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set box [$iterm getBBox]
            dict set pins [$inst getName] [list [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]] $iterm {}]
        }
    }
}
set met1 [[ord::get_db_tech] findLayer met1]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [string match spare_g*_tie_* [$net getName]]} continue
    set wire_box [$wire getBBox]
    set near 0
    dict for {group box} $group_boxes {
        if {[overlaps $box [list [$wire_box xMin] [$wire_box yMin] [$wire_box xMax] [$wire_box yMax]]]} {
            set near 1
            break
        }
    }
    if {!$near} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            if {[$via getBottomLayer] ne $met1 && [$via getTopLayer] ne $met1} continue
        } elseif {[$shape getTechLayer] ne $met1} {
            continue
        }
        set box [$shape getBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict for {name pin} $pins {
            lassign $pin reach iterm others
            if {[overlaps $reach $rect]} {
                dict set pins $name [list $reach $iterm [lappend others $rect]]
            }
        }
    }
}
proc pin_open {iterm others} {
    global clearance inset grid_step
    foreach pair [$iterm getGeometries] {
        lassign $pair layer rect
        set x0 [expr {[$rect xMin] + $inset}]
        set x1 [expr {[$rect xMax] - $inset}]
        set y0 [expr {[$rect yMin] + $inset}]
        set y1 [expr {[$rect yMax] - $inset}]
        for {set x $x0} {$x <= $x1} {incr x $grid_step} {
            for {set y $y0} {$y <= $y1} {incr y $grid_step} {
                set clear 1
                foreach other $others {
                    lassign $other ox0 oy0 ox1 oy1
                    if {$x > $ox0 - $clearance && $x < $ox1 + $clearance && $y > $oy0 - $clearance && $y < $oy1 + $clearance} {
                        set clear 0
                        break
                    }
                }
                if {$clear} { return 1 }
            }
        }
    }
    return 0
}
set blocked {}
dict for {name pin} $pins {
    lassign $pin reach iterm others
    if {![pin_open $iterm $others]} {
        dict set blocked $name 1
    }
}
dict for {master insts} $free {
    dict set free $master [lmap inst $insts {expr {[dict exists $blocked [$inst getName]] ? [continue] : $inst}}]
}
utl::info FLW 969 "ECO: [dict size $blocked] spares left out, other nets' met1 over their output pins"

dict for {master insts} $free {
    utl::info FLW 960 "ECO: [llength $insts] free spares of $master"
}

# NETS OF THE PATCH
# A reference is the net at a base instance's pin, an input port's net, or a new net of the patch.
set new_nets {}
proc patch_net {reference} {
    global block new_nets
    lassign $reference kind name pin
    switch $kind {
        pin {
            set inst [$block findInst [layout_name $name]]
            if {$inst eq "NULL"} { utl::error FLW 961 "ECO: base cell $name is not in the layout" }
            set net [[$inst findITerm $pin] getNet]
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        new {
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create $block eco_status_[string trim $name _]]
            }
            set net [dict get $new_nets $name]
        }
    }
    if {$net eq "NULL"} { utl::error FLW 962 "ECO: no net for $reference" }
    return $net
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [center [$iterm getInst]] }
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CHOICE OF SPARES
# Each patch cell wants the median of the points that its pins reach: the driver of a base net that it reads,
# the register whose input it drives, and the patch cells on its new nets. It takes the nearest free spare of
# its kind to that point. Ten rounds let chains of patch cells settle, each round choosing again from the
# whole pool. Cells that read or drive the weakest drivers choose first, and among equals those whose points lie
# close together, because a far spare costs them most: a gate that joins a far signal with local ones loses
# less when the local spares of its kind are gone. A cell that reaches no placed point in the first round starts at
# the changed registers.
set cells {}
foreach entry $eco_cells {
    lassign $entry name master connections
    dict set cells $name [list $master $connections]
}

# LOCAL SUPPLY
# The groups near the changed registers may hold fewer a21oi or inverters than the patch needs there. A pair of
# an a21oi and the inverter that is its only load computes B1 | (A1 & A2), and where the a21oi's A input is the
# select that the other pairs share, a mux2 (S = that select, A1 = the other A input, A0 = B1) gives the same
# value whenever B1 and the select are never 1 together, as for a register read multiplexer behind an address
# decode. Pairs are taken as mux2 up to the number of free mux2 near the changed registers, while the local
# a21oi or inverters fall short. The equivalence check of the patched netlist proves the choice.
set local_um 400.0
set register_points {}
foreach entry $eco_changed {
    lappend register_points [center [$block findInst [layout_name [lindex $entry 0]]]]
}
proc near_registers {inst} {
    global register_points local_um dbu
    foreach point $register_points {
        if {[distance [center $inst] $point] <= $local_um * $dbu} { return 1 }
    }
    return 0
}
set supply {}
dict for {master insts} $free {
    dict set supply $master [llength [lmap inst $insts {expr {[near_registers $inst] ? $inst : [continue]}}]]
}
set demand {}
dict for {name cell} $cells {
    dict incr demand [lindex $cell 0]
}
set a21oi_master sky130_fd_sc_hd__a21oi_1
set inv_master sky130_fd_sc_hd__inv_2
set mux_master sky130_fd_sc_hd__mux2_1
set loads_of {}
set select_count {}
dict for {name cell} $cells {
    foreach {pin reference} [lindex $cell 1] {
        if {$pin ni $output_pins} {
            dict lappend loads_of $reference $name
            if {[lindex $cell 0] eq $a21oi_master && $pin in {A1 A2}} {
                dict incr select_count $reference
            }
        }
    }
}
set pairs {}
dict for {name cell} $cells {
    lassign $cell master connections
    if {$master ne $a21oi_master} continue
    set output [dict get $connections Y]
    if {![dict exists $loads_of $output] || [llength [dict get $loads_of $output]] != 1} continue
    set inverter [lindex [dict get $loads_of $output] 0]
    if {[lindex [dict get $cells $inverter] 0] ne $inv_master} continue
    set a1 [dict get $connections A1]
    set a2 [dict get $connections A2]
    set select [expr {[dict get $select_count $a1] >= [dict get $select_count $a2] ? $a1 : $a2}]
    if {[dict get $select_count $select] < 2} continue
    set data [expr {$select eq $a1 ? $a2 : $a1}]
    lappend pairs [list $name $inverter $select $data [dict get $connections B1] [dict get [lindex [dict get $cells $inverter] 1] Y]]
}
set merged 0
foreach pair [lsort -index 0 -dictionary $pairs] {
    lassign $pair name inverter select data other result
    set short [expr {[dict get $demand $a21oi_master] > [dict get $supply $a21oi_master] \
        || [dict get $demand $inv_master] > [dict get $supply $inv_master]}]
    if {!$short || $merged >= [dict get $supply $mux_master]} break
    dict unset cells $name
    dict unset cells $inverter
    dict set cells ${name}_mux [list $mux_master [list S $select A1 $data A0 $other X $result]]
    dict incr demand $a21oi_master -1
    dict incr demand $inv_master -1
    incr merged
}
utl::info FLW 968 "ECO: [llength $pairs] a21oi and inverter pairs behind a shared select, $merged taken as mux2"

set sink_points {}
foreach entry $eco_changed {
    lassign $entry inst_name pin reference
    if {[lindex $reference 0] eq "new"} {
        dict lappend sink_points [lindex $reference 1] [center [$block findInst [layout_name $inst_name]]]
    }
}
set members {}
dict for {name cell} $cells {
    foreach {pin reference} [lindex $cell 1] {
        if {[lindex $reference 0] eq "new"} {
            dict lappend members [lindex $reference 1] $name
        }
    }
}

# The changed registers that a new net reaches through the patch cells that read it
proc downstream_sinks {net_name {depth 0}} {
    global members sink_points cells output_pins
    set points {}
    if {[dict exists $sink_points $net_name]} {
        lappend points {*}[dict get $sink_points $net_name]
    }
    if {$depth > 20 || ![dict exists $members $net_name]} {
        return $points
    }
    foreach member [dict get $members $net_name] {
        foreach {pin reference} [lindex [dict get $cells $member] 1] {
            if {$pin in $output_pins && [lindex $reference 0] eq "new" && [lindex $reference 1] ne $net_name} {
                lappend points {*}[downstream_sinks [lindex $reference 1] [expr {$depth + 1}]]
            }
        }
    }
    return $points
}

# Each point weighs by the weakness of the driver of its net, 4 over the drive strength of the cell (a size 1
# gate weighs 4, a buf_4 1), so that a weak driver keeps its wire short: a cell sits near the weak base gate
# that it reads, and an inverter beside the gate that drives it.
proc strength_weight {master} {
    if {![regexp {_([0-9]+)$} $master -> size]} { return 1.0 }
    expr {4.0 / max($size, 0.5)}
}

proc driver_weight {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [strength_weight [[[$iterm getInst] getMaster] getName]] }
    }
    return 1.0
}

proc pin_points {name cell place} {
    global members sink_points output_pins cells
    set points {}
    set own [strength_weight [lindex $cell 0]]
    foreach {pin reference} [lindex $cell 1] {
        if {[lindex $reference 0] eq "new"} {
            set placed 0
            set drives [expr {$pin in $output_pins}]
            foreach other [dict get $members [lindex $reference 1]] {
                if {$other ne $name && [dict exists $place $other]} {
                    set weight [expr {$drives ? $own : [strength_weight [lindex [dict get $cells $other] 0]]}]
                    foreach {other_pin other_reference} [lindex [dict get $cells $other] 1] {
                        if {$other_reference eq $reference && $other_pin ni $output_pins && !$drives} {
                            set weight 0.0
                        }
                    }
                    if {$weight > 0.0} {
                        lappend points [concat [dict get $place $other] $weight]
                        incr placed
                    }
                }
            }
            if {[dict exists $sink_points [lindex $reference 1]]} {
                foreach point [dict get $sink_points [lindex $reference 1]] {
                    lappend points [concat $point $own]
                }
            } elseif {!$placed && $drives} {
                # In the first round a driver looks through its unplaced loads to the registers that they feed
                foreach point [downstream_sinks [lindex $reference 1]] {
                    lappend points [concat $point $own]
                }
            }
        } else {
            set net [patch_net $reference]
            lappend points [concat [driver_point $net] [driver_weight $net]]
        }
    }
    return $points
}

proc weighted_median {values} {
    set values [lsort -real -index 0 $values]
    set total 0.0
    foreach value $values { set total [expr {$total + [lindex $value 1]}] }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + [lindex $value 1]}]
        if {$sum >= $total / 2.0} { return [expr {int([lindex $value 0])}] }
    }
    return [expr {int([lindex [lindex $values end] 0])}]
}

set place {}
set chosen {}
for {set round 0} {$round < 10} {incr round} {
    set pool $free
    set next_chosen {}
    set next_place {}
    set order {}
    set wanted {}
    foreach name [lsort -dictionary [dict keys $cells]] {
        set points [pin_points $name [dict get $cells $name] $place]
        if {![llength $points]} {
            set points [lmap point [concat {*}[dict values $sink_points]] {concat $point 1.0}]
        }
        set xs [lmap p $points {lindex $p 0}]
        set ys [lmap p $points {lindex $p 1}]
        set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set heaviest [tcl::mathfunc::max {*}[lmap p $points {lindex $p 2}]]
        lappend order [list $name [expr {-$heaviest}] $spread]
        dict set wanted $name [list [weighted_median [lmap p $points {list [lindex $p 0] [lindex $p 2]}]] \
            [weighted_median [lmap p $points {list [lindex $p 1] [lindex $p 2]}]]]
    }
    foreach item [lsort -real -index 1 [lsort -integer -index 2 $order]] {
        set name [lindex $item 0]
        set cell [dict get $cells $name]
        set target [dict get $wanted $name]
        set master [lindex $cell 0]
        if {![dict exists $pool $master] || ![llength [dict get $pool $master]]} {
            utl::error FLW 963 "ECO: no free spare of $master left for $name"
        }
        set best ""
        set best_distance inf
        foreach inst [dict get $pool $master] {
            set d [distance [center $inst] $target]
            if {$d < $best_distance} {
                set best_distance $d
                set best $inst
            }
        }
        dict set pool $master [lsearch -all -inline -not -exact [dict get $pool $master] $best]
        dict set next_chosen $name $best
        dict set next_place $name [center $best]
        dict set targets $name $target
    }
    set settled [expr {$next_chosen eq $chosen}]
    set chosen $next_chosen
    set place $next_place
    if {$settled} break
}
set free $pool
utl::info FLW 964 "ECO: spares chosen in [expr {min($round + 1, 10)}] rounds, [expr {$settled ? {settled} : {still moving}}]"

# CONNECTIONS
# A spare's inputs leave its tie nets for the patch's nets, and its output drives its new net. Each changed
# register input then moves to its new net. Every pin change goes through the two procedures below, which
# note each net's pins before its first change.
set touched {}
set original {}
proc pin_names {net} {
    lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}
}
proc touch {net} {
    global touched original
    if {![dict exists $touched [$net getName]]} {
        dict set original [$net getName] [pin_names $net]
    }
    dict set touched [$net getName] $net
}
proc connect_pin {iterm net} {
    touch $net
    $iterm connect $net
}
proc disconnect_pin {iterm} {
    set net [$iterm getNet]
    touch $net
    $net setDoNotTouch 0
    $iterm disconnect
}

set report [open $out/spares_used.txt w]
puts $report [format "%-24s %-26s %-10s %9s %9s %9s" cell spare kind x_um y_um from_um]
foreach name [lsort -dictionary [dict keys $cells]] {
    lassign [dict get $cells $name] master connections
    set inst [dict get $chosen $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            disconnect_pin $iterm
        }
    }
    foreach {pin reference} $connections {
        connect_pin [$inst findITerm $pin] [patch_net $reference]
    }
    lassign [center $inst] x y
    puts $report [format "%-24s %-26s %-10s %9.1f %9.1f %9.1f" $name [$inst getName] [string map {sky130_fd_sc_hd__ ""} $master] \
        [microns $x] [microns $y] [microns [distance [list $x $y] [dict get $targets $name]]]]
}

set freed {}
foreach entry $eco_changed {
    lassign $entry inst_name pin reference
    set inst [$block findInst [layout_name $inst_name]]
    set iterm [$inst findITerm $pin]
    disconnect_pin $iterm
    connect_pin $iterm [patch_net $reference]
}

# REPEATERS
# A load of the patch that lies farther from its net's driver than that driver can reach is reached through a
# chain of free spare buffers. A driver's reach is 5000 um over its drive resistance in kilohm at the slow
# corner, at most a step: about half of the load that its slew limit allows, in met2 and met3 wire, so 95 um
# for an o21ai_0, 160 um for an a21oi_1, 350 um for a flop and a step for a buf_4. The first buffer is the free one nearest to the driver, which is often a small flop, and
# each next one the free buffer within a step of the last that lies nearest to the load, at least 200 um nearer
# than the last.
set buffer_master sky130_fd_sc_hd__buf_4
proc driver_reach {net} {
    global step_um
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
            set resistance [get_property [lindex $pin 0] drive_resistance]
            return [expr {min($step_um, 5000.0 / max($resistance, 1.0))}]
        }
    }
    return $step_um
}
# The wire between two points runs round the macros: where both L-shaped paths between them cross one macro,
# the shorter way round it is added to their distance.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin [expr {5 * $dbu}]
        lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
proc crosses {macro fixed low high along} {
    lassign $macro x0 y0 x1 y1
    if {$along eq "x"} {
        expr {$fixed > $y0 && $fixed < $y1 && $low < $x1 && $high > $x0}
    } else {
        expr {$fixed > $x0 && $fixed < $x1 && $low < $y1 && $high > $y0}
    }
}
proc route_distance {a b} {
    global macro_boxes
    lassign $a ax ay
    lassign $b bx by
    set total [distance $a $b]
    set low_x [expr {min($ax, $bx)}]
    set high_x [expr {max($ax, $bx)}]
    set low_y [expr {min($ay, $by)}]
    set high_y [expr {max($ay, $by)}]
    foreach macro $macro_boxes {
        lassign $macro x0 y0 x1 y1
        if {[crosses $macro $ay $low_x $high_x x] && [crosses $macro $by $low_x $high_x x]} {
            set total [expr {$total + 2 * min(min($ay, $by) - $y0, $y1 - max($ay, $by))}]
        } elseif {[crosses $macro $ax $low_y $high_y y] && [crosses $macro $bx $low_y $high_y y]} {
            set total [expr {$total + 2 * min(min($ax, $bx) - $x0, $x1 - max($ax, $bx))}]
        }
    }
    return $total
}

# HOPS ROUTED TOO LONG
# A hop that an earlier pass routed longer than the limit, round congestion, is split: its driver's next
# buffer is the free one nearest to the point halfway along that route.
set waypoints {}
if {[info exists ::env(HINTS)] && [file exists $::env(HINTS)]} {
    foreach line [split [string trim [read [set channel [open $::env(HINTS)]]]] \n] {
        if {[llength $line] != 5} continue
        lassign $line from_name to_name routed_um x y
        dict set waypoints $from_name [list [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]]
    }
    close $channel
}
utl::info FLW 971 "ECO: [dict size $waypoints] repeater hops split halfway along an earlier route"

set chains 0
set repeaters 0
set far_loads {}
foreach name [lsort -dictionary [dict keys $cells]] {
    set inst [dict get $chosen $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        set reach [driver_reach $net]
        if {[microns [route_distance [driver_point $net] [center $inst]]] > $reach} {
            lappend far_loads [list $iterm $reach]
        }
    }
}
# The weakest drivers take the buffers near them first. A first buffer must lie within the driver's reach, or
# the load stays on the net, and the check of the patched layout judges it.
set unbuffered 0
foreach item [lsort -real -index 1 $far_loads] {
    lassign $item iterm reach
    set net [$iterm getNet]
    set from [driver_point $net]
    set to [center [$iterm getInst]]
    set limit [expr {min($first_reach_um, $reach) * $dbu}]
    set here $from
    set here_name [[driver_inst $net] getName]
    set previous_net $net
    set hop 0
    while 1 {
        set waypoint [expr {[dict exists $waypoints $here_name] ? [dict get $waypoints $here_name] : ""}]
        if {$waypoint eq "" && [route_distance $here $to] <= $reach * $dbu} break
        set best ""
        set best_distance inf
        foreach buffer [dict get $free $buffer_master] {
            lassign [center $buffer] bx by
            if {$waypoint ne ""} {
                set d [distance [list $bx $by] $waypoint]
                if {$d < $best_distance} {
                    set best_distance $d
                    set best $buffer
                }
                continue
            }
            if {[route_distance [list $bx $by] $here] > $limit} continue
            set d [expr {$hop ? [route_distance [list $bx $by] $to] : [route_distance [list $bx $by] $here]}]
            if {$hop && $d > [route_distance $here $to] - $min_gain_um * $dbu} continue
            if {$d < $best_distance} {
                set best_distance $d
                set best $buffer
            }
        }
        if {$best eq "" && !$hop} {
            utl::warn FLW 970 "ECO: no free buffer within [microns $limit] um of the driver of [$net getName], whose load\
                [[$iterm getInst] getName] lies [format %.0f [microns [distance $from $to]]] um away"
            incr unbuffered
            break
        }
        if {$best eq ""} {
            utl::error FLW 965 "ECO: no free buffer within [microns $limit] um of ([microns [lindex $here 0]], [microns [lindex $here 1]]) for [$net getName]"
        }
        if {!$hop} {
            disconnect_pin $iterm
        }
        dict set free $buffer_master [lsearch -all -inline -not -exact [dict get $free $buffer_master] $best]
        set input [$best findITerm A]
        $best setDoNotTouch 0
        disconnect_pin $input
        connect_pin $input $previous_net
        incr hop
        incr repeaters
        set previous_net [odb::dbNet_create $block eco_status_repeat_$repeaters]
        connect_pin [$best findITerm X] $previous_net
        lassign [center $best] bx by
        puts $report [format "%-24s %-26s %-10s %9.1f %9.1f %9.1f" "repeat [$net getName]" [$best getName] buf_4 \
            [microns $bx] [microns $by] [microns [route_distance [list $bx $by] $here]]]
        set here [list $bx $by]
        set here_name [$best getName]
        set limit [expr {$step_um * $dbu}]
        set reach [driver_reach $previous_net]
    }
    if {$hop} {
        connect_pin $iterm $previous_net
        incr chains
    }
}
close $report
utl::info FLW 966 "ECO: [dict size $cells] spare gates used, $chains loads reached through repeater chains,\
    $unbuffered far loads left without one"

# WIRES
# A net that lost a pin loses its wires and is routed again whole. A routed net that only gained pins keeps its
# wires, which may run on met4 and must stay, and gets a branch from its nearest old pin to its new ones.
set channel [open $out/changed_nets.txt w]
set branches [open $out/branch_nets.txt w]
set whole 0
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    puts $channel $name
    if {[$net getWire] eq "NULL"} continue
    set now [pin_names $net]
    set lost [lmap pin [dict get $original $name] {expr {$pin in $now ? [continue] : $pin}}]
    set gained [lmap pin $now {expr {$pin in [dict get $original $name] ? [continue] : $pin}}]
    if {[llength $lost] || ![llength $gained]} {
        odb::dbWire_destroy [$net getWire]
        incr whole
        continue
    }
    puts $branches "$name [join [lmap pin $gained {join $pin /}] { }]"
}
close $channel
close $branches
utl::info FLW 967 "ECO: [dict size $touched] nets to route, $whole of them again whole"
write_db $out/1_patch.odb
write_def $out/1_patch.def
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {__(tapvpwrvgnd|fill|decap|diode|lpflow_decapkapwr)_} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/1_patch.v

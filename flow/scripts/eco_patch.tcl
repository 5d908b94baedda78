# LANE ENABLE PATCH ON THE ROUTED TOP
# The cones come from flow/scripts/eco_cones.py as three lists: changed register inputs with the net that they
# now take, cone cells, and new registers with the base registers that share their clock net.
source $::env(CONES)
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_DIR)

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sequential {master} {
    regexp {__(s?dfxtp|sdlclkp|dlclkp|dlxtp|edfxtp|dfrtp|dfstp)_} $master
}

# Base cells and their places, to lock them around legalization and to prove afterwards that none moved
set base_places {}
foreach inst [$block getInsts] {
    dict set base_places [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# FILLERS
# Filler cells come out, so that free sites appear, and go back after routing.
remove_fillers
set_global_routing_layer_adjustment met1-met5 0.2
set_routing_layers -signal met1-met5 -clock met2-met5
global_route -start_incremental

# NETS OF THE PATCH
# A reference is the net at a base instance's pin, an input port's net, or a new net of the patch.
set new_nets {}
proc patch_net {reference} {
    global block new_nets
    lassign $reference kind name pin
    switch $kind {
        pin {
            set inst [$block findInst [layout_name $name]]
            if {$inst eq "NULL"} { utl::error FLW 970 "ECO: base cell $name is not in the layout" }
            set net [[$inst findITerm $pin] getNet]
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        new {
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create $block eco_net_[dict size $new_nets]]
            }
            set net [dict get $new_nets $name]
        }
    }
    if {$net eq "NULL"} { utl::error FLW 971 "ECO: no net for $reference" }
    return $net
}

# PLACES
# Each new cell goes to the median of the points that its pins reach, which keeps the wire length of its nets
# least: for a base net that it reads, the nearest tap of that net's buffer tree; for a changed register input
# that it drives, that register; for a new net that it reads, its driver, and for one that it drives, its loads,
# each at its current place. Twenty
# rounds settle chains of new cells. The median keeps a cell beside most of its pins, so a gate that joins
# three local signals and sends one result far stays local, and only the one result crosses the die.
# The layout escapes the brackets of flattened names, and new cells follow it.
proc layout_name {name} {
    string map {[ \\[ ] \\]} $name
}

set cells {}
foreach entry $eco_cells {
    lassign $entry name master connections
    dict set cells [layout_name eco_$name] [list sky130_fd_sc_hd__[string map {sky130_fd_sc_hd__ ""} $master] $connections]
}
foreach entry $eco_flops {
    lassign $entry name master connections peers
    regexp {dfxtp_([0-9]+)$} $master -> drive
    dict set cells [layout_name $name] [list sky130_fd_sc_hd__sdfxtp_$drive $connections]
}

set output_pins {X Y Q Q_N COUT SUM HI LO}

# A base net read by a new cell is taken at the nearest point of its buffer tree, since buffers keep its value.
proc equivalent_nets {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {__(buf|clkbuf|bufbuf|dlygate[a-z0-9]+|dlymetal[a-z0-9]+|clkdlybuf[a-z0-9]+)_[0-9]+$} $master]} continue
            foreach other [[$iterm getInst] getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend found [$other getNet]
                }
            }
        }
    }
    return $found
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [center [$iterm getInst]] }
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest_net {net x y} {
    set best $net
    set best_distance inf
    foreach candidate [equivalent_nets $net] {
        lassign [driver_point $candidate] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $candidate
        }
    }
    return $best
}

set members {}
dict for {name cell} $cells {
    foreach {pin reference} [lindex $cell 1] {
        if {[lindex $reference 0] eq "new"} {
            dict lappend members [lindex $reference 1] [list $name [expr {[lsearch -exact $output_pins $pin] >= 0}]]
        }
    }
}
set sink_points {}
foreach entry $eco_changed {
    lassign $entry inst_name pin reference
    if {[lindex $reference 0] eq "new"} {
        dict lappend sink_points [lindex $reference 1] [center [$block findInst [layout_name $inst_name]]]
    }
}

proc median {values} {
    set values [lsort -integer $values]
    set middle [expr {[llength $values] / 2}]
    if {[llength $values] % 2} {
        return [lindex $values $middle]
    }
    expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2}
}

proc median_point {points} {
    list [median [lmap p $points {lindex $p 0}]] [median [lmap p $points {lindex $p 1}]]
}

proc pin_points {name cell place} {
    global members sink_points output_pins
    set points {}
    set here [expr {[dict exists $place $name] ? [dict get $place $name] : ""}]
    foreach {pin reference} [lindex $cell 1] {
        if {[lindex $reference 0] eq "new"} {
            # A cell that reads a new net sees its driver, and the driver sees all its loads
            set drives [expr {[lsearch -exact $output_pins $pin] >= 0}]
            set others {}
            foreach member [dict get $members [lindex $reference 1]] {
                lassign $member other other_drives
                if {$other ne $name && ($drives || $other_drives) && [dict exists $place $other]} {
                    lappend others [dict get $place $other]
                }
            }
            if {$drives && [dict exists $sink_points [lindex $reference 1]]} {
                lappend others {*}[dict get $sink_points [lindex $reference 1]]
            }
            if {[llength $others]} {
                lappend points [median_point $others]
            }
        } elseif {[lsearch -exact $output_pins $pin] < 0} {
            set net [patch_net $reference]
            lappend points [driver_point [expr {$here eq "" ? $net : [nearest_net $net {*}$here]}]]
        }
    }
    return $points
}

set die [$block getDieArea]
set place {}
dict for {name cell} $cells {
    set points [pin_points $name $cell {}]
    if {[llength $points]} {
        dict set place $name [median_point $points]
    }
}
dict for {name cell} $cells {
    if {![dict exists $place $name]} {
        dict set place $name [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
    }
}
for {set round 0} {$round < 20} {incr round} {
    set next {}
    dict for {name cell} $cells {
        set points [pin_points $name $cell $place]
        dict set next $name [expr {[llength $points] ? [median_point $points] : [dict get $place $name]}]
    }
    set place $next
}

proc scan_link {flop} {
    # The next scan input, reached from the flop's output through buffers and delay cells
    set nets [list [[$flop findITerm Q] getNet]]
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {__(buf|clkbuf|bufbuf|dlygate[a-z0-9]+|dlymetal[a-z0-9]+|clkdlybuf[a-z0-9]+)_[0-9]+$} $master]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return ""
}

# CLOCK AND SCAN PEERS
# A new register takes the clock net of the base register nearest to its place among those on its clock net in
# the new netlist, so it joins an existing tap or gated clock, and it sits beside that register.
set peer_of {}
foreach entry $eco_flops {
    lassign $entry name master connections peers
    set name [layout_name $name]
    lassign [dict get $place $name] x y
    set best {}
    set best_distance inf
    foreach peer $peers {
        set inst [$block findInst [layout_name $peer]]
        if {$inst eq "NULL" || [scan_link $inst] eq ""} continue
        lassign [center $inst] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $inst
        }
    }
    if {$best eq ""} { utl::error FLW 972 "ECO: no base register shares the clock of $name" }
    dict set peer_of $name $best
    dict set place $name [center $best]
}

# With the registers beside their peers, the gates settle once more.
for {set round 0} {$round < 10} {incr round} {
    dict for {name cell} $cells {
        if {[dict exists $peer_of $name]} continue
        set points [pin_points $name $cell $place]
        if {[llength $points]} {
            dict set place $name [median_point $points]
        }
    }
}

# CELLS
set touched {}
dict for {name cell} $cells {
    lassign $cell master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lassign [dict get $place $name] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    foreach {pin reference} $connections {
        set net [patch_net $reference]
        if {[lindex $reference 0] ne "new" && [lsearch -exact $output_pins $pin] < 0} {
            set net [nearest_net $net $x $y]
        }
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] $net
    }
}
foreach entry $eco_flops {
    set name [layout_name [lindex $entry 0]]
    set inst [$block findInst $name]
    set peer [dict get $peer_of $name]
    foreach pin {CLK SCE} {
        set net [[$peer findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] $net
    }
}

# CHANGED REGISTER INPUTS
set freed {}
foreach entry $eco_changed {
    lassign $entry inst_name pin reference
    set inst [$block findInst [layout_name $inst_name]]
    set iterm [$inst findITerm $pin]
    lappend freed [$iterm getNet]
    $iterm disconnect
    set net [patch_net $reference]
    if {[lindex $reference 0] ne "new"} {
        set net [nearest_net $net {*}[center $inst]]
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}
utl::info FLW 973 "ECO: [dict size $cells] cells created, [llength $eco_changed] register inputs moved"
write_db $out/1_patch.odb

# DEAD LOGIC
# A gate whose outputs nothing reads any more is removed, with the diodes on its nets, and so on back through its
# inputs. Registers, clock gates, macros and ports stay. The nets that fed a removed gate keep their wires, whose
# branch to it now ends in the open, since their other pins are untouched.
set removed {}
proc remove_dead {queue} {
    global removed touched
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[catch {$net getName}]} continue
        set loads 0
        set driver ""
        set diodes {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[string match *__diode_* [$master getName]]} {
                lappend diodes [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || [llength [$net getBTerms]] || $driver eq "" || [$net isSpecial]} continue
        set master [[$driver getMaster] getName]
        if {[sequential $master] || [[$driver getMaster] isBlock]} continue
        set dead 1
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set dead 0
            }
        }
        if {!$dead} continue
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        foreach diode $diodes {
            lappend removed [$diode getName]
            odb::dbInst_destroy $diode
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
        lappend queue {*}$inputs
    }
}

remove_dead $freed

# LEGALIZATION
# Every base cell is locked, so only new cells move to free sites.
foreach inst [$block getInsts] {
    if {[dict exists $base_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
source flow/scripts/tie_padding.tcl
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_places $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $base_places $name] 2]
    }
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_places $name] && [lrange [dict get $base_places $name] 0 1] ne [$inst getLocation]} {
        incr moved
    }
}
if {$moved} { utl::error FLW 975 "ECO: $moved base cells moved in legalization" }
set far 0
set displaced {}
dict for {name cell} $cells {
    lassign [center [$block findInst $name]] x y
    lassign [dict get $place $name] px py
    set move [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
    set far [expr {max($far, $move)}]
    if {$move > 20.0} {
        lappend displaced [format "%s %.0f um from (%.0f, %.0f)" $name $move [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
    }
}
foreach line $displaced {
    utl::info FLW 970 "ECO: legalized $line"
}
utl::info FLW 976 "ECO: new cells legalized, no base cell moved, farthest move [format %.1f $far] um"
write_db $out/2_place.odb

# SCAN
# Each new register joins its peer's chain right behind the peer: the peer's output feeds the first new register's
# scan input, and the last new register's output takes over the peer's link to the next element, with any
# buffers or delay cells on that link.
set groups {}
foreach entry $eco_flops {
    set name [layout_name [lindex $entry 0]]
    dict lappend groups [[dict get $peer_of $name] getName] $name
}
dict for {peer_name names} $groups {
    set peer [$block findInst $peer_name]
    set link [scan_link $peer]
    if {$link eq ""} { utl::error FLW 977 "ECO: no scan link found after $peer_name" }
    set freed_link [$link getNet]
    set previous [[$peer findITerm Q] getNet]
    foreach name $names {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $previous
        dict set touched [$previous getName] $previous
        set previous [[$inst findITerm Q] getNet]
    }
    $link disconnect
    $link connect $previous
    dict set touched [$previous getName] $previous
    dict set touched [$freed_link getName] $freed_link
    remove_dead [list $freed_link]
    utl::info FLW 978 "ECO: scan chain after $peer_name takes [join $names {, }]"
}
utl::info FLW 974 "ECO: [llength $removed] cells that nothing read removed: [lsort $removed]"
set channel [open $out/removed.txt w]
foreach name [lsort $removed] {
    puts $channel [string map {\\ ""} $name]
}
close $channel
write_db $out/3_scan.odb

# ROUTING
# Only nets whose pins changed or moved lose their wires. Global routing then routes them incrementally, and
# detailed routing routes what has no wires.
set rerouted 0
dict for {name net} $touched {
    if {[catch {$net getName}] || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
utl::info FLW 979 "ECO: $rerouted nets to route"
global_route -end_incremental

# The lane pins are cut back from the notch edges for the router, as in the flow's own routing, and given their
# full length again afterwards.
source flow/scripts/top_notch.tcl
detailed_route -output_drc $out/route_drc.rpt -verbose 1
notch_pins_restore
write_db $out/4_route.odb

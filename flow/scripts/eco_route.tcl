# ECO ROUTING AGAINST HELD WIRES
# A scratch session from the patched DEF. Every net whose pins did not change keeps its wires as special wiring,
# which the router neither moves nor reroutes, and the changed nets are routed on met1 to met3. The routed nets
# are spliced into the patched DEF afterwards, so this session's database is thrown away. It runs twice: PHASE
# upper routes the branches of nets that run on met4, and PHASE rest, on the DEF with those spliced in, the
# other changed nets.
source $::env(ROUTE_HOOKS)
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set changed {}
foreach name [split [string trim [read [open $::env(CHANGED)]]] \n] {
    dict set changed $name 1
}
set phase $::env(PHASE)
set upper_file $::env(ECO_DIR)/upper_nets.txt
if {$phase eq "rest"} {
    foreach name [split [string trim [read [open $upper_file]]] \n] {
        dict unset changed $name
    }
}
set branches {}
foreach line [split [string trim [read [open $::env(BRANCHES)]]] \n] {
    set fields [split [string trim $line] " "]
    if {[llength $fields] > 1} {
        dict set branches [lindex $fields 0] [lrange $fields 1 end]
    }
}

# HELD NETS
# Nets without wires are held too, such as the SRAMs' unused read outputs on met4.
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc hold {net} {
    global held shape shapes
    set wire [$net getWire]
    $net setSpecial
    if {$wire eq "NULL"} return
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    lappend held $net
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    hold $net
}
utl::info FLW 980 "ECO: [llength $held] nets held as special wiring, [dict size $changed] nets to route"

# BRANCHES ON MET4
# A net that only gained pins keeps its wiring as ordinary wires, and the router adds the branch to its new
# pins. Below a top layer of met3 the router would route anew a net that runs on met4, so those nets go first,
# alone: the top layer is met4, met4 is blocked everywhere but 0.5 um about their own met4 wires, and the other
# changed nets wait as special nets without wires. In the second phase they are held like every other net.
set met4 [[ord::get_db_tech] findLayer met4]
set holes {}
set upper {}
dict for {name pins} [expr {$phase eq "upper" ? $branches : {}}] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set found 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia] && [$shape getTechLayer] eq $met4} {
            set box [$shape getBox]
            set margin [expr {int(0.5 * $dbu)}]
            lappend holes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
            set found 1
        }
    }
    if {$found} {
        lappend upper $net
    }
}
set waiting {}
if {$phase eq "upper"} {
    dict for {name _} $changed {
        set net [$block findNet $name]
        if {$net ne "NULL" && $net ni $upper} {
            $net setSpecial
            lappend waiting $net
        }
    }
    set channel [open $upper_file w]
    foreach net $upper {
        puts $channel [$net getName]
    }
    close $channel
}

set die [$block getDieArea]
set edges [expr {$phase eq "upper" ? [list [$die xMin] [$die xMax]] : {}}]
set edges [lsort -integer -unique [concat $edges {*}[lmap hole $holes {list [lindex $hole 0] [lindex $hole 2]}]]]
set blockages {}
for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set x0 [lindex $edges $index]
    set x1 [lindex $edges $index+1]
    set y [$die yMin]
    foreach hole [lsort -integer -index 1 $holes] {
        lassign $hole hx0 hy0 hx1 hy1
        if {$hx0 >= $x1 || $hx1 <= $x0} continue
        if {$hy0 > $y} {
            lappend blockages [odb::dbObstruction_create $block $met4 $x0 $y $x1 $hy0]
        }
        set y [expr {max($y, $hy1)}]
    }
    if {$y < [$die yMax]} {
        lappend blockages [odb::dbObstruction_create $block $met4 $x0 $y $x1 [$die yMax]]
    }
}
if {$phase eq "upper"} {
    utl::info FLW 984 "ECO: [llength $upper] branches of nets on met4, their [llength $holes] met4 wires left open in\
        [llength $blockages] met4 blockages"
}

# ROUTING
# Global routes stay on met1 to met3. The detailed route (eco_detailed_route, a hook of the tools' own options)
# cures antennas with metal bridges on the layers that it may use.
set_routing_layers -signal met1-met3
set top_layer [expr {$phase eq "upper" ? "met4" : "met3"}]
set routed [expr {$phase eq "upper" ? [lmap net $upper {$net getName}] : [dict keys $changed]}]
# A route can end with a few shorts where several new nets meet at a group's pins, and the router then leaves
# out the antenna cure. A further call goes on from those wires, up to three calls. Violations between the lane
# pins and the notch's obstruction are the release layout's own and involve no routed net.
proc routed_violations {report routed} {
    set count 0
    set text [read [set channel [open $report]]]
    close $channel
    foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
        foreach name $routed {
            if {[string first "net:$name " "$entry "] >= 0 || [string first "net:$name\n" "$entry"] >= 0} {
                incr count
                break
            }
        }
    }
    return $count
}
if {[llength $routed]} {
    global_route -verbose
    for {set call 1} {$call <= 3} {incr call} {
        eco_detailed_route met1 $top_layer $::env(ECO_DIR)/route_${phase}_drc.rpt
        set left [routed_violations $::env(ECO_DIR)/route_${phase}_drc.rpt $routed]
        utl::info FLW 985 "ECO: routing call $call leaves $left violations on the routed nets"
        if {!$left} break
    }
}

# ANTENNAS
# No diode can be added, so what metal bridges leave stays a violation.
set antennas 0
set unrouted {}
foreach name $routed {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set count [check_antennas -net $name -verbose]
    if {$count} {
        utl::warn FLW 982 "ECO: $count antenna violations on $name"
    }
    incr antennas $count
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
utl::info FLW 983 "ECO: [llength $routed] nets routed in phase $phase, $antennas antenna violations on them"
if {[llength $unrouted]} {
    utl::error FLW 981 "ECO: [llength $unrouted] changed nets have no wires: [lrange $unrouted 0 9]"
}

# Only the routed nets are taken from here, so the held wiring goes before the DEF is written: some of its
# shapes, read back from the routed wires, have no DEF form as special wiring.
foreach net $held {
    $net destroySWires
}
write_def $::env(ECO_DIR)/2_route_${phase}.def

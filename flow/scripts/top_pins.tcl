set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

# The notch is the corner of the die's outline that lies inside its bounding box. A vertex comes either as a
# point object or as a coordinate pair, depending on the database build.
set notch_x 0.0
set notch_y 0.0
foreach point [[$block getDieAreaPolygon] getPoints] {
    if {[llength $point] == 2} {
        lassign $point x y
    } else {
        set x [$point getX]
        set y [$point getY]
    }
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    if {$x > 0 && $x < $die_right && $y > 0 && $y < $die_top} {
        set notch_x $x
        set notch_y $y
    }
}
if {$notch_x == 0.0} { error "die outline has no notch" }

proc lane_pins {lane} {
    set names [list "hit_valid\[$lane\]" "hit_eoe\[$lane\]"]
    for {set bit 0} {$bit < 28} {incr bit} { lappend names "hit_data\[[expr {28 * $lane + $bit}]\]" }
    lappend names "hit_ready\[$lane\]"
}

# Pins along a horizontal edge on a vertical layer, or along a vertical edge on a horizontal one, from start by
# step. A pin is placed by its centre, so fixed lies half a pin length inside the edge.
proc place_row {names layer edge fixed start step} {
    set position $start
    foreach name $names {
        if {$edge eq "horizontal"} {
            place_pin -pin_name $name -layer $layer -location [list $position $fixed] -pin_size {0.28 1.0}
        } else {
            place_pin -pin_name $name -layer $layer -location [list $fixed $position] -pin_size {1.0 0.3}
        }
        set position [expr {$position + $step}]
    }
}

# NOTCH OBSTRUCTIONS
# The floorplan closes the notch with an obstruction on every layer, flush with its edges, and the router counts
# it as wide metal of no net, which a pin on a notch edge would short to. Each routing layer's obstruction is
# drawn back from the two inner edges by that layer's spacing to wide metal. Pins and wires can then reach an
# edge but never cross it.
set notch_left [expr {round($notch_x * $dbu)}]
set notch_bottom [expr {round($notch_y * $dbu)}]
set drawn_back {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$obstruction getInstance] ne "NULL" || [$layer getRoutingLevel] == 0} continue
    if {[$box xMax] != $notch_left || [$box yMax] != $notch_bottom} continue
    set width [expr {min([$box getDX], [$box getDY])}]
    set gap [$layer getSpacing $width [expr {max([$box getDX], [$box getDY])}]]
    set corners [list [$box xMin] [$box yMin] [expr {$notch_left - $gap}] [expr {$notch_bottom - $gap}]]
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer {*}$corners
    lappend drawn_back "[$layer getName] [expr {double($gap) / $dbu}]"
}
puts "notch obstructions drawn back (layer, um): [join $drawn_back {, }]"

# HIT LANES
# Lanes 0 to 3 leave the notch's north edge into the west arm, with lane 0 next to the corner, and lanes 2 and 3
# farther west because they run up to the feed band. Lanes 6 and 7 enter the east edge at the corner and take
# channel 1/2, and lanes 4 and 5 enter level with channel 0/1.
set lane_step 1.84
set lane_length [expr {31 * $lane_step}]
foreach lane {0 1 2 3} {
    set start [expr {$notch_x - 10.0 - $lane * ($lane_length + 10.0) - $lane_length}]
    place_row [lane_pins $lane] met2 horizontal [expr {$notch_y + 0.5}] $start $lane_step
}
set east_step 2.04
set east_length [expr {31 * $east_step}]
foreach lane {7 6} top [list [expr {$notch_y - 10.0}] [expr {$notch_y - 20.0 - $east_length}]] {
    place_row [lane_pins $lane] met3 vertical [expr {$notch_x + 0.5}] $top [expr {-$east_step}]
}
set row_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    set box [$inst getBBox]
    lappend row_edges [list [$box yMin] [$box yMax]]
}
lassign [lsort -unique -integer -index 0 $row_edges] row0 row1
set channel_middle [expr {([lindex $row0 1] + [lindex $row1 0]) / 2.0 / $dbu}]
foreach lane {5 4} top [list [expr {$channel_middle + $east_length + 5.0}] [expr {$channel_middle - 5.0}]] {
    place_row [lane_pins $lane] met3 vertical [expr {$notch_x + 0.5}] $top [expr {-$east_step}]
}

# ENGINE PORTS
# Each top-level engine pin stands straight above the partition pin that drives or takes it, on the same layer.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hdn_quadrant"} continue
    foreach iterm [$inst getITerms] {
        if {![string match eng_* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
            error "[$inst getName]/[[$iterm getMTerm] getName] does not reach one port directly"
        }
        set port [[lindex [$net getBTerms] 0] getName]
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [[$shape getTechLayer] getName]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
        place_pin -pin_name $port -layer $layer -location [list $x [expr {$die_top - 0.5}]] -pin_size [list $width 1.0]
    }
}

# EAST EDGE
# Clocks and resets enter level with the feed band, where the clock trunk starts, scan below them and the AXI
# port in the middle of the AXI strip.
set east_names {clk rst_n s_axi_aclk s_axi_aresetn scan_en}
for {set bit 0} {$bit < 21} {incr bit} { lappend east_names "scan_in\[$bit\]" "scan_out\[$bit\]" }
place_row $east_names met3 vertical [expr {$die_right - 0.5}] 1990.0 -4.08
set axi_names {}
foreach port [$block getBTerms] {
    if {[string match s_axi_* [$port getName]] && [$port getName] ni {s_axi_aclk s_axi_aresetn}} {
        lappend axi_names [$port getName]
    }
}
place_row [lsort -dictionary $axi_names] met3 vertical [expr {$die_right - 0.5}] 1070.0 -2.04

# Every port must now be placed.
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[$port getFirstPinPlacementStatus] ni {PLACED FIRM FIXED LOCKED}} {
        error "port [$port getName] is not placed ([$port getFirstPinPlacementStatus])"
    }
}

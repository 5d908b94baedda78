# NOTCH CORNER
# The notch is the corner of the die's outline that lies inside its bounding box. A vertex comes either as a
# point object or as a coordinate pair, depending on the database build. Returns the corner in database units.
proc notch_corner {block} {
    set die [$block getDieArea]
    foreach point [[$block getDieAreaPolygon] getPoints] {
        if {[llength $point] == 2} {
            lassign $point x y
        } else {
            set x [$point getX]
            set y [$point getY]
        }
        if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
            return [list $x $y]
        }
    }
    error "die outline has no notch"
}

# Spacing to wide metal on a layer, taken at the size of the notch itself.
proc notch_spacing {layer notch_x notch_y} {
    $layer getSpacing [expr {min($notch_x, $notch_y)}] [expr {max($notch_x, $notch_y)}]
}

# LANE PINS FOR DETAILED ROUTING
# Sign-off treats the notch as wide metal of no net on every layer. A pin shape may touch it, but every wire
# must keep the spacing to wide metal from it, which the router keeps only from an obstruction flush with the
# notch edges. The router in turn reports a pin that touches such an obstruction as a short. So for detailed
# routing each routing layer's notch obstruction is made flush again, and each lane pin is cut back from its
# edge by that spacing. The routed ECO ends with notch_pins_restore, which gives the pins their full length.
proc notch_pins_withdraw {} {
    set block [ord::get_db_block]
    lassign [notch_corner $block] notch_x notch_y
    set flush {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {[$obstruction getInstance] ne "NULL" || [$layer getRoutingLevel] == 0} continue
        if {[$box xMin] != 0 || [$box yMin] != 0 || [$box xMax] > $notch_x || [$box yMax] > $notch_y} continue
        if {[$box xMax] == $notch_x && [$box yMax] == $notch_y} continue
        odb::dbObstruction_destroy $obstruction
        odb::dbObstruction_create $block $layer 0 0 $notch_x $notch_y
        lappend flush [$layer getName]
    }
    set cut 0
    foreach port [$block getBTerms] {
        if {![string match hit_* [$port getName]]} continue
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                set gap [notch_spacing $layer $notch_x $notch_y]
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
                if {$x1 == $notch_x && $y2 <= $notch_y} {
                    set x1 [expr {$x1 + $gap}]
                } elseif {$y1 == $notch_y && $x2 <= $notch_x} {
                    set y1 [expr {$y1 + $gap}]
                } else {
                    continue
                }
                odb::dbBox_destroy $box
                odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
                incr cut
            }
        }
    }
    utl::info FLW 963 "notch obstructions made flush on [llength $flush] layers, $cut lane pin shapes cut back from the notch edges"
}

proc notch_pins_restore {} {
    set block [ord::get_db_block]
    lassign [notch_corner $block] notch_x notch_y
    set restored 0
    foreach port [$block getBTerms] {
        if {![string match hit_* [$port getName]]} continue
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                set gap [notch_spacing $layer $notch_x $notch_y]
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
                if {$x1 == $notch_x + $gap && $y2 <= $notch_y} {
                    set x1 $notch_x
                } elseif {$y1 == $notch_y + $gap && $x2 <= $notch_x} {
                    set y1 $notch_y
                } else {
                    continue
                }
                odb::dbBox_destroy $box
                odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
                incr restored
            }
        }
    }
    if {$restored != 248} { error "$restored lane pin shapes returned to the notch edges, not 248" }
    utl::info FLW 964 "$restored lane pin shapes returned to the notch edges"
}

notch_pins_withdraw

# Feed points of the top's supplies for the static drop run: both ends of every met5 strap, where the chip
# grid joins at the east and west edges. Printed as TOML lines of [power] sources.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [$die xMax]

# The die's west outline at a height: the notch's east edge below the notch, else the die's west edge.
set notch_x 0
set notch_y 0
foreach point [[$block getDieAreaPolygon] getPoints] {
    set x [expr {[llength $point] == 2 ? [lindex $point 0] : [$point getX]}]
    set y [expr {[llength $point] == 2 ? [lindex $point 1] : [$point getY]}]
    if {$x > [$die xMin] && $x < $die_right && $y > [$die yMin] && $y < [$die yMax]} {
        set notch_x $x
        set notch_y $y
    }
}
# South of the notch the met5 pattern starts up to 32 um east of the notch's edge, while a strap that stops
# 31 um short of the east edge is cut by the partition grid's halo and not joined there.
set west_reach [expr {40 * $dbu}]
set east_reach [expr {20 * $dbu}]

foreach name {VPWR VGND} {
    set net [$block findNet $name]
    set ends [dict create]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met5"} continue
            set width [expr {[$shape xMax] - [$shape xMin]}]
            set height [expr {[$shape yMax] - [$shape yMin]}]
            if {$width < 100 * $dbu || $height > 10 * $dbu} continue
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set inset [expr {$height / 2}]
            set west [expr {[$shape xMin] + $inset}]
            set east [expr {[$shape xMax] - $inset}]
            if {[dict exists $ends $y]} {
                lassign [dict get $ends $y] known_west known_east
                set west [expr {min($west, $known_west)}]
                set east [expr {max($east, $known_east)}]
            }
            dict set ends $y [list $west $east]
        }
    }
    if {![dict size $ends]} { error "no met5 straps on $name" }

    # A strap that is cut by a macro grid is one strap: only its outer ends are fed, and only where they reach
    # the die's outline.
    set points {}
    foreach y [lsort -integer [dict keys $ends]] {
        lassign [dict get $ends $y] west east
        set outline [expr {$y < $notch_y ? $notch_x : [$die xMin]}]
        if {$west - $outline <= $west_reach} {
            lappend points [format {["met5", %.2f, %.2f]} [expr {double($west) / $dbu}] [expr {double($y) / $dbu}]]
        }
        if {$die_right - $east <= $east_reach} {
            lappend points [format {["met5", %.2f, %.2f]} [expr {double($east) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    puts "sources.$name = \[[join $points {, }]\]"
}

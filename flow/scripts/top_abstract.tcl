# usage: tclsh top_abstract.tcl RAW.lef OUT.lef X1 Y1 X2 Y2 ... (the die polygon in um)
set points [lassign $argv raw output]

# NOTCH
# The bounding-box corner that is not a vertex of the die polygon is the notch's outer corner, and the vertex
# inside the box its inner corner.
set xs [lmap {x y} $points { set x }]
set ys [lmap {x y} $points { set y }]
set left [tcl::mathfunc::min {*}$xs]
set right [tcl::mathfunc::max {*}$xs]
set bottom [tcl::mathfunc::min {*}$ys]
set top [tcl::mathfunc::max {*}$ys]
set inner {}
foreach {x y} $points {
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set inner [list $x $y]
    }
}
if {[llength $inner] != 2} { error "the die polygon has no single notch" }
lassign $inner notch_x notch_y
set outer {}
foreach corner [list [list $left $bottom] [list $right $bottom] [list $right $top] [list $left $top]] {
    set found 0
    foreach {x y} $points {
        if {$x == [lindex $corner 0] && $y == [lindex $corner 1]} { set found 1 }
    }
    if {!$found} { set outer $corner }
}
lassign $outer outer_x outer_y
set notch [list [expr {min($outer_x, $notch_x)}] [expr {min($outer_y, $notch_y)}] \
    [expr {max($outer_x, $notch_x)}] [expr {max($outer_y, $notch_y)}]]

# Parts of a rectangle outside the notch, as at most two rectangles.
proc outside {box notch} {
    lassign $box x1 y1 x2 y2
    lassign $notch n1 m1 n2 m2
    if {$x2 <= $n1 || $x1 >= $n2 || $y2 <= $m1 || $y1 >= $m2} {
        return [list $box]
    }
    set parts {}
    if {$m2 < $y2} { lappend parts [list $x1 $m2 $x2 $y2] }
    if {$m1 > $y1} { lappend parts [list $x1 $y1 $x2 $m1] }
    set low [expr {max($y1, $m1)}]
    set high [expr {min($y2, $m2)}]
    if {$n1 > $x1} { lappend parts [list $x1 $low $n1 $high] }
    if {$n2 < $x2} { lappend parts [list $n2 $low $x2 $high] }
    return $parts
}

# OBSTRUCTIONS
# Every obstruction is clipped to the die polygon, and the polygon itself is given on OVERLAP.
set channel [open $raw]
set lines [split [read $channel] \n]
close $channel
set out [open $output w]
set in_obs 0
set clipped 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
        puts $out $line
        puts $out "    LAYER OVERLAP ;"
        foreach box [outside [list $left $bottom $right $top] $notch] {
            puts $out "      RECT [join $box { }] ;"
        }
        continue
    }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
    }
    if {$in_obs && [regexp {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> indent x1 y1 x2 y2]} {
        set parts [outside [list $x1 $y1 $x2 $y2] $notch]
        if {[llength $parts] != 1 || [lindex $parts 0] ne [list $x1 $y1 $x2 $y2]} { incr clipped }
        foreach box $parts {
            puts $out "${indent}RECT [join $box { }] ;"
        }
        continue
    }
    puts $out $line
}
close $out
puts "notch [join $notch { }]: $clipped obstruction rectangles clipped"

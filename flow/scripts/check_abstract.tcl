# usage: tclsh check_abstract.tcl ABSTRACT.lef X1 Y1 X2 Y2 ... (the die polygon in um)
# A receiver block the size of the notch is put into the notch, and no shape of the abstract may overlap
# it. The OVERLAP rectangles must cover exactly the die polygon's area. Pin shapes within 2 um of a notch edge
# must touch it, so that the receiver's wires meet them at the boundary.
set points [lassign $argv lef]
set xs [lmap {x y} $points { set x }]
set ys [lmap {x y} $points { set y }]
set left [tcl::mathfunc::min {*}$xs]
set right [tcl::mathfunc::max {*}$xs]
set bottom [tcl::mathfunc::min {*}$ys]
set top [tcl::mathfunc::max {*}$ys]
set receiver {}
foreach {x y} $points {
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set receiver [list $left $bottom $x $y]
    }
}
if {![llength $receiver]} { puts "ABSTRACT notch      FAIL  no notch in the die polygon"; exit 1 }

# Polygon area by the shoelace formula.
set area 0.0
set count [llength $xs]
for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    set area [expr {$area + [lindex $xs $i] * [lindex $ys $j] - [lindex $xs $j] * [lindex $ys $i]}]
}
set area [expr {abs($area) / 2.0}]

set channel [open $lef]
set layer ""
set overlap 0.0
set hits 0
set shapes 0
set pin ""
set touching 0
set standing_off 0
set worst_gap 0.0
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} continue
    if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} { set pin "" }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
    if {![regexp {^\s*RECT\s+(?:MASK \d+ )?([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> x1 y1 x2 y2]} continue
    incr shapes
    if {$layer eq "OVERLAP"} {
        set overlap [expr {$overlap + ($x2 - $x1) * ($y2 - $y1)}]
        continue
    }
    lassign $receiver r1 s1 r2 s2
    if {$x1 < $r2 && $x2 > $r1 && $y1 < $s2 && $y2 > $s1} {
        if {$hits < 5} { puts "  $layer RECT $x1 $y1 $x2 $y2 overlaps the receiver" }
        incr hits
    }

    # PINS ON THE NOTCH EDGES
    if {$pin eq ""} continue
    set gap ""
    if {$x1 >= $r1 && $x2 <= $r2 && $y1 >= $s2 && $y1 - $s2 < 2.0} { set gap [expr {$y1 - $s2}] }
    if {$y1 >= $s1 && $y2 <= $s2 && $x1 >= $r2 && $x1 - $r2 < 2.0} { set gap [expr {$x1 - $r2}] }
    if {$gap eq ""} continue
    if {$gap < 0.0005} {
        incr touching
    } else {
        if {$standing_off < 5} { puts "  pin $pin $layer RECT $x1 $y1 $x2 $y2 stands [format %.3f $gap] um off the notch edge" }
        incr standing_off
        set worst_gap [expr {max($worst_gap, $gap)}]
    }
}
close $channel

set failed 0
if {$shapes == 0} { puts "ABSTRACT shapes     FAIL  no rectangles read from $lef"; exit 1 }
puts [format "ABSTRACT notch      %s  %d shapes over a receiver at %s" [expr {$hits ? "FAIL" : "pass"}] $hits $receiver]
puts [format "ABSTRACT overlap    %s  %.1f um2 on OVERLAP for a die of %.1f um2" \
    [expr {abs($overlap - $area) > 0.01 ? "FAIL" : "pass"}] $overlap $area]
set pins_failed [expr {$standing_off > 0 || $touching == 0}]
puts [format "ABSTRACT notch pins %s  %d pin shapes touch the notch edges, %d stand off by up to %.3f um" \
    [expr {$pins_failed ? "FAIL" : "pass"}] $touching $standing_off $worst_gap]
exit [expr {$hits > 0 || abs($overlap - $area) > 0.01 || $pins_failed}]

# Timing-driven global placement and later setup repair can take out the buffer that port buffering put
# behind an input port, and the port then meets logic (s_axi_aresetn and hit_eoe[3] in two builds, which
# sign-off's port buffer check failed). Each signal port that drives anything but one buffer gets a buffer of
# its own again, and every input port's buffer is kept from here on.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set restored {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [regexp {__(buf|clkbuf)_} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set name [$bterm getName]
    if {$name in {clk s_axi_aclk}} continue
    set buffered [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_buffered"]
    set buffer [odb::dbInst_create $block $buffer_master "[string map {[ _ ] {}} $name]_port_buffer"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend restored $name
}
# A kept buffer cannot be sized by repair, so it is sized here: the lane inputs' fan out to the lane stage's
# control, whose ready path missed setup by 0.16 ns behind a kept buf_1.
set lane_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set kept 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[regexp {__(buf|clkbuf)_} [[[$iterm getInst] getMaster] getName]]} {
            set kept_buffer [$iterm getInst]
            $kept_buffer swapMaster [expr {[string match hit_* [$bterm getName]] ? $lane_master : $buffer_master}]
            $kept_buffer setDoNotTouch 1
            incr kept
        }
    }
}
utl::info FLW 924 "port buffers restored: [llength $restored] $restored; $kept input port buffers kept"

# KEPT BUFFERS AT THEIR PINS
# The global placer can pull a lane pin's buffer into the notch, and legalizing then moved one 140 um round
# the notch corner, so that the external driver ran a 0.57 pF wire (3.1 ns at ss). Each kept input buffer
# goes to the row site nearest its pin, and detailed placement only settles it there.
proc nearest_row_point {block x y} {
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 2000)}]
        set row_y [$box yMin]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row_x $row_y]
        }
    }
    return [lrange $best 1 2]
}

set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set buffer [$iterm getInst]
        if {![$buffer isDoNotTouch] || ![regexp {__(buf|clkbuf)_} [[$buffer getMaster] getName]]} continue
        set box [$bterm getBBox]
        lassign [nearest_row_point $block [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
        $buffer setLocation $x $y
        incr moved
    }
}
utl::info FLW 925 "$moved input port buffers moved to the row nearest their pin"

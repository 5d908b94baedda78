# Sizes up each tree cell, trunk cell, delay cell or clock gate that drives a pin above bound, by one step
# where a larger size exists, and returns the cells that it sized. A delay cell keeps its delay line, so the
# taps' balance moves by a few picoseconds at most.
proc size_clock_cells {bound} {
    set sizes {
        sky130_fd_sc_hd__inv_ {1 2 4 6 8 12 16}
        sky130_fd_sc_hd__clkinv_ {1 2 4 8 16}
        sky130_fd_sc_hd__clkinvlp_ {2 4}
        sky130_fd_sc_hd__buf_ {1 2 4 6 8 12 16}
        sky130_fd_sc_hd__clkbuf_ {1 2 4 8 16}
        sky130_fd_sc_hd__sdlclkp_ {1 2 4}
        sky130_fd_sc_hd__clkdlybuf4s15_ {1 2}
        sky130_fd_sc_hd__clkdlybuf4s25_ {1 2}
        sky130_fd_sc_hd__clkdlybuf4s50_ {1 2}
    }
    set resized {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set tree_cell [expr {[string match clkbuf_* $name] || [string match clock_* $name]
            || [string match axi_clock_* $name] || [string match *sdlclkp* $master]}]
        if {!$tree_cell || ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+_)([0-9]+)$} $master -> family drive]
            || ![dict exists $sizes $family]} {
            continue
        }
        set worst 0.0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        set next [lindex [dict get $sizes $family] [expr {[lsearch [dict get $sizes $family] $drive] + 1}]]
        if {$worst > $bound && $next ne ""} {
            set touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            # A larger cell must be free to move, or legalization leaves it overlapping its neighbours.
            if {[$inst getPlacementStatus] eq "FIRM"} {
                $inst setPlacementStatus PLACED
            }
            replace_cell $name $family$next
            $inst setDoNotTouch $touch
            lappend resized $inst
        }
    }
    return $resized
}

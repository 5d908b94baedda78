# Sizes up each tree cell, trunk cell or clock gate that drives a pin above bound, by one step where a larger
# size exists, and returns the cells that it sized. The delay cells of the trunk keep their size, which sets the
# taps' balance.
proc size_clock_cells {bound} {
    set sizes {
        sky130_fd_sc_hd__inv_ {1 2 4 6 8 12 16}
        sky130_fd_sc_hd__clkinv_ {1 2 4 8 16}
        sky130_fd_sc_hd__clkinvlp_ {2 4}
        sky130_fd_sc_hd__buf_ {1 2 4 6 8 12 16}
        sky130_fd_sc_hd__clkbuf_ {1 2 4 8 16}
        sky130_fd_sc_hd__sdlclkp_ {1 2 4}
    }
    set resized {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set tree_cell [expr {[string match clkbuf_* $name] || [string match clock_* $name]
            || [string match axi_clock_* $name] || [string match *sdlclkp* $master]}]
        if {!$tree_cell || [string match clock_delay_* $name]
            || ![regexp {^(sky130_fd_sc_hd__[a-z]+_)([0-9]+)$} $master -> family drive]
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
            replace_cell $name $family$next
            $inst setDoNotTouch $touch
            lappend resized $inst
        }
    }
    return $resized
}

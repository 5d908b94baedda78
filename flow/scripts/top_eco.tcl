# ECO ON THE ROUTED DESIGN
# Routing leaves a few clock pins behind the lane stages' gates over the clock slew limit at the slow corner,
# and a few long nets near the notch over the slew limit. The constraints are read again for the clock slew
# limit and the port budgets, and the design is timed on parasitics extracted with the slow corner's rules.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
extract_parasitics -ext_model_file $rules -for_timing
global_route -start_incremental

# CLOCK CELLS
# Tree cells and gates that drive a pin over 90% of the limit are sized up. A gate or cell that is already at
# its largest size gets a buffer beside it, which then drives its long wire.
source flow/scripts/top_clock_sizing.tcl
set bound [expr {0.9 * $::clock_slew_limit}]
set resized [size_clock_cells $bound]
set largest {sdlclkp_4 clkbuf_16 clkinv_16 inv_16 buf_16}
set buffered 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $largest [string map {sky130_fd_sc_hd__ ""} $master]] < 0} continue
    set name [$inst getName]
    if {![string match clkbuf_* $name] && ![string match *sdlclkp* $master]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[get_property $pin slew_max] <= $bound} continue
        set box [$inst getBBox]
        insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
            -location [list [expr {[$box xMax] / 1000.0 + 2.0}] [expr {[$box yMin] / 1000.0}]] \
            -buffer_name clock_eco_$buffered -net_name clock_eco_net_$buffered
        incr buffered
    }
}

# HOLD, SLEW AND LOAD
# Hold is repaired only where it fails: with a margin of 0.1 ns this step added 963 delay cells, whose long
# wires broke the slew limit. The repair of limits keeps a fifth of each in hand, since its parasitics of new
# wires are estimates.
repair_timing -hold -hold_margin 0.02
repair_design -slew_margin 20 -cap_margin 20

detailed_placement
foreach inst $resized {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
detailed_route
utl::info FLW 951 "ECO: [llength $resized] clock cells sized up, $buffered clock drivers buffered"

# ANTENNAS
if {[check_antennas]} {
    repair_antennas
    detailed_route
}
check_placement -verbose

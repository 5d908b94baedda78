# Chains are stitched by location after the first global placement. Each clock has its own chains, so no
# chain mixes clocks: scan_in/out[19:16] carry the clk flops and [20] the s_axi_aclk flops. The partitions'
# chains on [15:0] are wired in the RTL and stay as they are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]
set chain_clocks {16 clk 17 clk 18 clk 19 clk 20 s_axi_aclk}

# A chain may not end on the first stage of a synchronizer, whose output would then reach a port untimed.
set no_tail {*_reset_sync.stage1_q*}

# CLOCK OF EACH FLOP
# The clock pin's net is traced back through clock gates, buffers and inverters to a port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match *sdlclkp* $master] || [string match *dlclkp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {__(buf|clkbuf|inv|clkinv)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Index along a Hilbert curve of side size (a power of two), so that flops near each other on the die are
# near each other in a chain.
proc hilbert {size x y} {
    set index 0
    for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# The curve runs from the die's south-east corner to its north-east corner, where the scan pins are.
set die [$block getDieArea]
set side [expr {max([$die dx], [$die dy])}]
set size 1024
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]} continue
    # Spare flops take no clock and stay out of the chains until a change uses them.
    if {[string match spare_g* [$inst getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni {clk s_axi_aclk}} {
        utl::error FLW 921 "[$inst getName] is clocked from '$clock'"
    }
    set box [$inst getBBox]
    set x [expr {int(double([$die xMax] - ([$box xMin] + [$box xMax]) / 2) / $side * $size)}]
    set y [expr {int(double(([$box yMin] + [$box yMax]) / 2 - [$die yMin]) / $side * $size)}]
    dict lappend flops $clock [list [hilbert $size $y $x] [$inst getName] $inst]
}

# PORT NETS
# A port may already have a buffer from port buffering. The chain then starts behind the input's buffer and
# ends into the output's buffer, whose tie cell from the RTL goes.
proc input_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
        return $net
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [regexp {__buf} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return [$iterm getNet]
            }
        }
    }
    return $net
}

# Removes the cells that drove a net which no longer has a load, back to the tie cell.
proc remove_dead_drivers {net} {
    while {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return }
        }
        if {[llength [$net getBTerms]]} { return }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        odb::dbNet_destroy $net
        if {$driver eq ""} { return }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return }
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        set net $next
    }
}

proc connect_output {block name source} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set buffer ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {__buf} [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
            }
        }
    }
    if {$buffer ne ""} {
        set input [$buffer findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $source
        remove_dead_drivers $old
    } else {
        # Without a port buffer the port would sit on the last flop's own net, which can also feed logic (a
        # chain may end on a synchronizer's second stage), so the chain ends into a buffer of its own.
        if {$net ne "NULL"} {
            $bterm disconnect
            remove_dead_drivers $net
        }
        set net [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_port"]
        $bterm connect $net
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] \
            "[string map {[ _ ] {}} $name]_buffer"]
        set driver ""
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $net
    }
}

proc can_end {flop no_tail} {
    set net [[$flop findITerm Q] getNet]
    expr {![string match $no_tail [$flop getName]] && [llength [$net getBTerms]] == 0}
}

# CHAINS
# The clock's flops, in curve order, are cut into its chains of equal length.
dict for {clock entries} $flops {
    set chains {}
    dict for {chain chain_clock} $chain_clocks {
        if {$chain_clock eq $clock} { lappend chains $chain }
    }
    set entries [lsort -integer -index 0 [lsort -index 1 $entries]]
    set count [llength $entries]
    set parts [llength $chains]
    for {set part 0} {$part < $parts} {incr part} {
        set chain [lindex $chains $part]
        set first [expr {$count * $part / $parts}]
        set last [expr {$count * ($part + 1) / $parts - 1}]
        set order [lmap entry [lrange $entries $first $last] { lindex $entry 2 }]
        for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
            if {[can_end [lindex $order $tail] $no_tail]} break
        }
        if {$tail < 0} {
            utl::error FLW 923 "Scan chain $chain has no flop that may end it"
        }
        set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

        set previous [input_net $block "scan_in\[$chain\]"]
        foreach flop $order {
            set scan_data [$flop findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set sce [$flop findITerm SCE]
            if {[$sce getNet] eq "NULL"} {
                $sce connect $scan_enable
            }
            set previous [[$flop findITerm Q] getNet]
        }
        connect_output $block "scan_out\[$chain\]" $previous
        utl::info FLW 922 "Scan chain $chain on $clock: [llength $order] flops,\
            [[lindex $order 0] getName] to [[lindex $order end] getName]"
    }
}

estimate_parasitics -placement

# REPAIR OF THE PATCHED TOP
# Hold, slew and load are repaired on extracted parasitics where the patch needs it, as the flow's routed ECO
# does. Every base cell is marked don't-touch, so the repair only adds cells and never resizes or moves a base
# cell. Antennas are repaired on the nets routed again, then filler cells go back.
read_db $::env(ECO_DIR)/4_route.odb
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
set block [ord::get_db_block]
set out $::env(ECO_DIR)
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

proc extract {rules} {
    extract_parasitics -ext_model_file $::rules_dir/rules.openrcx.sky130A.$rules.calibre -for_timing
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
}

proc report_patch {stage} {
    extract min
    set hold [worst_slack -min -corner fast]
    report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $::out/${stage}_hold.txt
    report_checks -path_delay min -corner fast -to [get_pins -hierarchical gen_lane\\\[4\\\].u_lane_in.*/D] -digits 3 \
        > $::out/${stage}_lane4_hold.txt
    extract max
    set setup [worst_slack -max -corner slow]
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap} -digits 3 > $::out/${stage}_setup.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::out/${stage}_electrical.txt
    utl::info FLW 980 [format "ECO %s: setup %.3f ns at slow, hold %.3f ns at fast" $stage $setup $hold]
}

set base_cells {}
foreach inst [$block getInsts] {
    lappend base_cells [list $inst [$inst isDoNotTouch]]
    $inst setDoNotTouch 1
}
report_patch patched

# HOLD, SLEW AND LOAD
remove_fillers
global_route -start_incremental
extract min
repair_timing -hold -hold_margin 0.08 {*}$::env(HOLD_REPAIR_ARGS)
extract max
repair_design -slew_margin 10 -cap_margin 10
set added {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
        lappend added [$inst getName]
    }
}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
source flow/scripts/tie_padding.tcl
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [$inst isDoNotTouch]} {
        $inst setPlacementStatus PLACED
    }
}
utl::info FLW 981 "ECO: [llength $added] repair cells added: [lsort $added]"
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
source flow/scripts/top_notch.tcl
detailed_route -output_drc $out/repair_drc.rpt -verbose 1
write_db $out/5_repair.odb

# ANTENNAS
for {set round 0} {$round < 3} {incr round} {
    if {![repair_antennas -ratio_margin 15]} break
    detailed_route -output_drc $out/repair_drc.rpt -verbose 1
}

# LAST SLEW ROUND
# The repair above works on estimates for the wires of its own buffers. On the routed wires a few pins can end
# at a limit, and sign-off's own extraction read two such pins (the lane 4 entry bits) at 0.75 ns against 0.75
# where this one reads 0.716 ns, about 5% less. So the design is extracted and repaired once more with 10% in
# hand, and only what this round changes is routed again.
extract max
set before {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
set changed {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
if {[llength $changed]} {
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && [$inst isDoNotTouch]} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
global_route -end_incremental
if {[llength $changed]} {
    detailed_route -output_drc $out/repair_drc.rpt -verbose 1
}
utl::info FLW 982 "ECO: last slew round changed [llength $changed] cells"

notch_pins_restore
report_patch repaired
write_db $out/6_antennas.odb

# FILL
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
foreach entry $base_cells {
    lassign $entry inst touch
    $inst setDoNotTouch $touch
}
check_placement -verbose
write_db $out/7_fill.odb

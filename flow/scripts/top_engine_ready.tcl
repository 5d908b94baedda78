# Each partition's eng_ready comes straight from the top's pin, whose minimum input delay is 0.0 ns from the
# top's mean clock arrival. At ss the OCV on the 6 ns insertion brought it 0.169 ns before the partition's mean,
# past the budget set's -0.1 ns, so a delay cell beside each partition pin holds it back by about 0.35 ns at ss
# (0.13 ns at ff), well inside the 1.5 ns left of its maximum budget. Repair keeps off these cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s15_1]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hdn_quadrant"} continue
    foreach iterm [$inst getITerms] {
        if {![string match eng_ready* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set name engine_ready_delay_[incr count]
        set cell [odb::dbInst_create $block $master $name]
        $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 4 * $dbu}]
        $cell setPlacementStatus PLACED
        $iterm disconnect
        [$cell findITerm A] connect $net
        set output [odb::dbNet_create $block ${name}_net]
        [$cell findITerm X] connect $output
        $iterm connect $output
        set_dont_touch $cell
    }
}
global_connect
utl::info FLW 962 "engine ready: $count delay cells at the partitions' eng_ready pins"

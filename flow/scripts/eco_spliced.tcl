# The spliced DEF as the flow's final stage of the variant eco: the database, the DEF without routing
# obstructions and the netlist without physical-only cells, as for the base. The antenna check runs on the
# rerouted nets, which can take no diode, since no cell may be added.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

set changed {}
foreach name [split [string trim [read [open $::env(CHANGED)]]] \n] {
    lappend changed $name
}
set violations 0
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 985 "ECO: changed net $name is not in the spliced DEF" }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        utl::error FLW 986 "ECO: changed net $name has no wires after the splice"
    }
    incr violations [check_antennas -net $name]
}
utl::info FLW 987 "ECO: $violations antenna violations on the [llength $changed] rerouted nets"
if {$violations} { utl::error FLW 988 "ECO: antenna violations on rerouted nets" }

write_db $::env(RESULTS)/6_final.odb
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $::env(RESULTS)/6_final.def

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {__(tapvpwrvgnd|fill|decap|diode|lpflow_decapkapwr)_} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(RESULTS)/6_final.v

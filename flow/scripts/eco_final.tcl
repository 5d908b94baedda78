# The patched top as the flow's final stage: the database, then the DEF without the routing obstructions and
# the netlist without physical-only cells, as the flow's final report writes them for the base.
read_db $::env(DB)
global_connect
write_db $::env(RESULTS)/6_final.odb

set block [ord::get_db_block]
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

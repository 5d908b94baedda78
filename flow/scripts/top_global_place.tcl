# After the first global placement: spare cells, scan chains by location, the partitions' reset run and the
# delay on their eng_ready pins, all before repair sees the design. The spares come first, so that their flops
# join the chains.
source flow/scripts/top_spares.tcl
source flow/scripts/top_scan_stitch.tcl
source flow/scripts/top_port_buffers.tcl
source flow/scripts/top_reset_run.tcl
source flow/scripts/top_engine_ready.tcl

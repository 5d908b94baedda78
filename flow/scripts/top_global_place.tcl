# After the first global placement: scan chains by location, the partitions' reset run and the delay on their
# eng_ready pins, all before repair sees the design.
source flow/scripts/top_scan_stitch.tcl
source flow/scripts/top_reset_run.tcl
source flow/scripts/top_engine_ready.tcl

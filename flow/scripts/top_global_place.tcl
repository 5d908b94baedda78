# After the first global placement: scan chains by location, then the partitions' reset run, both before
# repair sees the design.
source flow/scripts/top_scan_stitch.tcl
source flow/scripts/top_reset_run.tcl

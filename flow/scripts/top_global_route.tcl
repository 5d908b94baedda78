# REPAIR ON THE GLOBAL ROUTES
# The flow's own repair after global routing is switched off, so that hold repair here takes the options that
# the tools' make include gives it (HOLD_REPAIR_ARGS): hold is repaired where it misses the margin, and ends
# that meet it get no further padding.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ANTENNAS
# Repair with 30% margin on the ratio, since the router's detours after global routing can lengthen a net past
# a bare limit.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
estimate_parasitics -global_routing

# ANTENNAS
# Repair with 30% margin on the ratio, since the router's detours after global routing can lengthen a net past
# a bare limit.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

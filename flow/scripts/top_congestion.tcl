read_db $::env(DB)
set_global_routing_layer_adjustment met1-met5 0.2
set_routing_layers -signal met1-met5 -clock met3-met5

# GLOBAL ROUTE
# An estimate on the placed design, before the clock tree, to find crowded channels early.
global_route -allow_congestion -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose

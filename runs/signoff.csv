name,figure,value
hdn_quadrant,bench_lane_rate,8
hdn_quadrant,bench_latency_cycles,10
hdn_quadrant,cell_area_um2,177876
hdn_quadrant,core_area_um2,374663
hdn_quadrant,die_area_um2,388461
hdn_quadrant,excepted_endpoints,0
hdn_quadrant,exceptions,2
hdn_quadrant,hold_slack_ns,0.128736
hdn_quadrant,period_ns,12.5
hdn_quadrant,power_mw,5.83874
hdn_quadrant,setup_slack_ns,1.73268
hdn_quadrant,synth_cells,10308
hdn_quadrant,timed_endpoints,20376
hdn_quadrant,wire_length_um,596182

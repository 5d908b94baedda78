name,figure,value
hdn_quadrant,bench_lane_rate,8
hdn_quadrant,bench_latency_cycles,10
hdn_quadrant,cell_area_um2,181090
hdn_quadrant,core_area_um2,374663
hdn_quadrant,die_area_um2,388461
hdn_quadrant,excepted_endpoints,0
hdn_quadrant,exceptions,2
hdn_quadrant,hold_slack_ns,0.137887
hdn_quadrant,period_ns,12.5
hdn_quadrant,power_mw,5.932
hdn_quadrant,setup_slack_ns,0.155585
hdn_quadrant,synth_cells,10171
hdn_quadrant,timed_endpoints,20376
hdn_quadrant,wire_length_um,587733
hdn_top,bench_lane_rate,8
hdn_top,bench_latency_cycles,10
hdn_top,cell_area_um2,259725
hdn_top,core_area_um2,6.51776e+06
hdn_top,die_area_um2,6.624e+06
hdn_top,excepted_endpoints,20
hdn_top,exceptions,5
hdn_top,hold_slack_ns,0.092132
hdn_top,max_delays_ns,42.3
hdn_top,period_ns,12.5
hdn_top,power_mw,145.844
hdn_top,setup_slack_ns,0.144432
hdn_top,synth_cells,14041
hdn_top,timed_endpoints,24684
hdn_top,top_cells_power_mw,22.5917
hdn_top,wire_length_um,2.27776e+06

# CLOCK
# The layout flow times the functional period with scan_en left free, so
# that shift paths through the scan inputs get hold repair too.
if {$sdc_mode eq "shift"} {
  set period 40.0
} else {
  set period 12.5
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# The clock slew limit binds at the slow corner. There 0.23 ns keeps the
# typical corner under 150 ps, since clock slews at ss are about 1.6 times
# those at tt.
set clock_slew_limit 0.23
set_max_transition -clock_path $clock_slew_limit [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
if {$sdc_mode in {func view}} {
  # Functional mode: scan_en is held low, so flops take D and gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode: scan_en is held high, so flops take SCD and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# A timing view for the top is written without drivers, because the model
# would count the clock driver into every arc and the top drives the pins
# with its own cells.
if {$sdc_mode ne "view"} {
  set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $data_inputs
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports clk]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PORT BUDGETS
# Each budget is the time spent outside the partition, from the mean clock
# arrival at the registers. The figures are the worst of the four copies in
# flat timing on the routed top at either corner, plus 10%, rounded up to
# 0.1 ns. The lane_ready output keeps its floorplan estimate, which the flat
# run met.
if {$sdc_mode eq "shift"} {
  set lane_in     17.6
  set lane_out    17.6
  set engine_in   19.5
  set engine_out  21.1
  set scan_in     21.6
  set scan_out    21.2
  set reset_in    17.6
  set engine_in_min 0.05
} else {
  # Feed stage to u_quadrant_0's lane pins, measured 4.15 ns
  set lane_in     4.6
  # Feed run back, pop logic, setup and skew, measured 3.48 ns
  set lane_out    3.9
  # North pins to the partition, with the top's port buffers, measured 6.71 ns
  set engine_in   7.4
  # Partition to the north pins behind the top's hold delay cells, measured 8.13 ns
  set engine_out  9.0
  # East pins to the partition, measured 8.62 ns in and 8.19 ns out
  set scan_in     9.5
  set scan_out    9.1
  # Last reset stage and its run across the die, measured 5.16 ns
  set reset_in    5.7
  set engine_in_min 0.05
}

# LANES
set lane_inputs [get_ports {lane_valid[*] lane_eoe[*] lane_hit[*] lane_span[*]}]
set_input_delay {*}$outside -max $lane_in $lane_inputs
set_input_delay {*}$outside -min 0.1 $lane_inputs
set_output_delay {*}$outside -max $lane_out [get_ports {lane_ready[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {lane_ready[*]}]

# ENGINE PORTS
set engine_outputs [get_ports {eng_valid[*] eng_eoe[*] eng_data[*]}]
set_input_delay {*}$outside -max $engine_in [get_ports {eng_ready[*]}]
set_input_delay {*}$outside -min $engine_in_min [get_ports {eng_ready[*]}]
set_output_delay {*}$outside -max $engine_out $engine_outputs
set_output_delay {*}$outside -min 0.0 $engine_outputs

# RESET
set_input_delay {*}$outside -max $reset_in [get_ports rst_n]
set_input_delay {*}$outside -min 0.1 [get_ports rst_n]

# SCAN
set_input_delay {*}$outside -max $scan_in [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_out [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$outside -max $scan_in [get_ports scan_en]
  set_input_delay {*}$outside -min 0.1 [get_ports scan_en]
}

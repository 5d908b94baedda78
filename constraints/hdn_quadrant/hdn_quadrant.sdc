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
# arrival at the registers. The top's own part (its registers, repeaters and
# the flat skew target of 0.4 ns) is taken once and a half, with met3 wire
# at 0.5 ns a mm at the slow corner. Shift mode gives every data port the
# plan's 16 ns of 40 plus the wire from the top's pins.
if {$sdc_mode eq "shift"} {
  set lane_in     17.6
  set lane_out    17.6
  set engine_in   17.6
  set engine_out  17.6
  set scan_in     18.4
  set scan_out    18.4
  set reset_in    17.6
} else {
  # Feed flop with its driver 0.8 ns, 1.2 mm to u_quadrant_0 0.6 ns, skew 0.4 ns
  set lane_in     2.7
  # 1.2 mm back 0.6 ns, feed-stage pop logic 1.4 ns, setup 0.2 ns, skew 0.4 ns
  set lane_out    3.9
  # The top's 5.0 ns outside its north pins, its port buffer 0.2 ns, skew 0.4 ns
  set engine_in   5.9
  set engine_out  5.9
  # 5.0 ns outside the top's east pins, 2.4 mm to the partition 1.2 ns, skew 0.4 ns
  set scan_in     7.4
  set scan_out    7.4
  # Last reset stage 0.6 ns, its tree across the die 1.5 ns, skew 0.4 ns
  set reset_in    3.8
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
set_input_delay {*}$outside -min 0.1 [get_ports {eng_ready[*]}]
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

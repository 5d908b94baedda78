# SPEED GRADE
# One layout serves both grades. SPEED_GRADE (80 or 90, in MHz) comes from the
# environment in the layout flow and the project's checks, and from each
# mode's variables in sign-off.
switch -- $::env(SPEED_GRADE) {
  80 {
    set func_period 12.5
  }
  90 {
    set func_period 11.111
  }
  default {
    error "SPEED_GRADE $::env(SPEED_GRADE) is neither 80 nor 90"
  }
}

# CLOCK
# The layout flow times the functional period with scan_en left free, so
# that shift paths through the scan inputs get hold repair too.
if {$sdc_mode eq "shift"} {
  set period 40.0
} else {
  set period $func_period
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
# arrival at its registers, derived in the specification's partition budget
# set: 0.6 ns of clock (the 0.4 ns skew target and 5% OCV on the 4.3 ns that
# the top's and the partition's clock paths do not share), 0.7 ns for a top
# register's clock to output, 1.8 ns a mm for the top's buffered runs at the
# slow corner, and for the engine ports 1.2 ns of hold delay that the top adds
# at the slow corner to meet hold at the fast one. Shift mode adds the same
# shares to the top's 16 ns of 40. Minimum input delays are the fast corner's
# clock to output less its skew and OCV.
if {$sdc_mode eq "shift"} {
  set lane_in     17.6
  set lane_out    17.6
  set engine_in   18.2
  set engine_out  18.2
  set scan_in     21.3
  set scan_out    21.3
  set reset_in    17.6
} elseif {$::env(SPEED_GRADE) == 80} {
  # Clock 0.6, feed register 0.7, up to 1.6 mm from the street 2.9
  set lane_in     4.3
  # Clock 0.6, 1.6 mm back 2.9, pop logic and ready 0.8, setup 0.2
  set lane_out    4.5
  # Port 5.0, clock 0.6, port buffer 0.4, hold delay 1.2
  set engine_in   7.2
  set engine_out  7.2
  # Port 5.0, clock 0.6, port buffer 0.4, 2.4 mm from the east pins 4.3
  set scan_in     10.3
  set scan_out    10.3
  # Clock 0.6, last reset stage 0.7, 2.4 mm across the die 4.3
  set reset_in    5.6
} else {
  # The top's measured share at 90 MHz plus 0.25 ns, rounded up to 0.05 ns,
  # and no lower than the bound between the grades allows (see the
  # specification's partition budget set)
  set lane_in     4.0
  set lane_out    4.45
  set engine_in   5.95
  set engine_out  5.85
  set scan_in     8.95
  set scan_out    8.95
  set reset_in    4.3
}
# Fast corner: clock to output 0.25 ns less skew 0.25 ns and OCV 0.1 ns
set input_min -0.1

# LANES
set lane_inputs [get_ports {lane_valid[*] lane_eoe[*] lane_hit[*] lane_span[*]}]
set_input_delay {*}$outside -max $lane_in $lane_inputs
set_input_delay {*}$outside -min $input_min $lane_inputs
set_output_delay {*}$outside -max $lane_out [get_ports {lane_ready[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {lane_ready[*]}]

# ENGINE PORTS
set engine_outputs [get_ports {eng_valid[*] eng_eoe[*] eng_data[*]}]
set_input_delay {*}$outside -max $engine_in [get_ports {eng_ready[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {eng_ready[*]}]
set_output_delay {*}$outside -max $engine_out $engine_outputs
set_output_delay {*}$outside -min 0.0 $engine_outputs

# RESET
set_input_delay {*}$outside -max $reset_in [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]

# SCAN
set_input_delay {*}$outside -max $scan_in [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_out [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
# scan_en switches only in shift, so the flow bounds it by the time that the
# shift budget leaves inside the partition, not by the functional budget.
# It still gets hold repair.
set scan_enable_shift 21.3
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$outside -max 0.0 [get_ports scan_en]
  set_input_delay {*}$outside -min $input_min [get_ports scan_en]
  set_max_delay [expr {40.0 - $scan_enable_shift}] -from [get_ports scan_en]
}

# Constraints that the flow checks must refuse: the outputs have no delay,
# and one input delay names a port that the partition lacks.
create_clock -name clk -period 12.5 [get_ports clk]
set_input_delay -clock clk 2.7 [get_ports {lane_*}]
set_input_delay -clock clk 2.7 [get_ports {lane_bogus[*]}]

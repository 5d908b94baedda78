# The functional constraints with a clock-path slew limit of 0.05 ns, which
# the clock nets of neither level meet at the slow corner.
set sdc_mode func
source constraints/hdn_top/hdn_top.sdc
set_max_transition -clock_path 0.05 [all_clocks]

# The functional constraints with 11 ns of setup uncertainty on the core
# clock, which leaves every register path of the flat chip 1.5 ns.
set sdc_mode func
source constraints/hdn_top/hdn_top.sdc
set_clock_uncertainty -setup 11.0 [get_clocks clk]

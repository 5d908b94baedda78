# The functional constraints with every late cell delay of u_quadrant_3
# tripled, its clock tree included, so that its registers are clocked some
# nanoseconds after those of the other copies.
set sdc_mode func
source constraints/hdn_top/hdn_top.sdc
set_timing_derate -late -cell_delay 3.0 [get_cells u_quadrant_3/*]

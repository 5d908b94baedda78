# The functional constraints with a clock slew limit of 0.1 ns, which the
# partition's tree misses at the slow corner.
set sdc_mode func
source constraints/hdn_quadrant/hdn_quadrant.sdc
set clock_slew_limit 0.1
set_max_transition -clock_path $clock_slew_limit [get_clocks clk]

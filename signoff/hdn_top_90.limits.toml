kind = "block"
kit = "sky130hd"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 9.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "s_axi_aclk"
modes = ["func"]
period_ns = 22.222
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 3.92]
output_ns = [0.0, 3.92]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "eng_*"
modes = ["func"]
input_ns = [0.0, 4.45]
output_ns = [0.0, 4.45]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 10.05]
output_ns = [0.0, 10.05]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.45]
output_ns = [0.0, 4.45]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[goal]]
figure = "bench_lane_rate"
min = 7.9

[[goal]]
figure = "bench_max_latency_cycles"
max = 11

[[goal]]
figure = "die_area_um2"
max = 6624000

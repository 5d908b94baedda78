include = ["signoff/hdn_quadrant_90.limits.toml", "signoff/hdn_quadrant_common.toml"]
design = "designs/hdn_quadrant_90.json"

[[mode]]
name = "func"
sdc = ["constraints/hdn_quadrant/func.sdc"]
vars = { SPEED_GRADE = "90" }

[[mode]]
name = "shift"
sdc = ["constraints/hdn_quadrant/shift.sdc"]
vars = { SPEED_GRADE = "90" }

# PARTITION BUDGET SET
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.1, 4.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
against = "mean"

[[timing.port]]
name = "eng_*"
modes = ["func"]
input_ns = [-0.1, 5.95]
output_ns = [0.0, 5.85]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
against = "mean"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.1, 8.95]
output_ns = [0.0, 8.95]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
against = "mean"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.1, 21.3]
output_ns = [0.0, 21.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
against = "mean"

[[timing.port]]
name = "eng_*"
modes = ["shift"]
input_ns = [-0.1, 18.2]
output_ns = [0.0, 18.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.1, 17.6]
output_ns = [0.0, 17.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
against = "mean"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.1, 4.0]
output_ns = [0.0, 4.45]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
against = "mean"

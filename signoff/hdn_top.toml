include = ["signoff/hdn_top.limits.toml", "signoff/hdn_top_common.toml", "signoff/hdn_top_power.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/hdn_top/func.sdc"]
vars = { SPEED_GRADE = "80" }

[[mode]]
name = "shift"
sdc = ["constraints/hdn_top/shift.sdc"]
vars = { SPEED_GRADE = "80" }

# The partition's abstract is a run-time copy without the met5 obstruction over a block that has no met5. Its
# sign-off at the same grade must pass.
[[macro]]
name = "hdn_quadrant"
lef = "build/top/views/hdn_quadrant.lef"
gds = "build/quadrant/views/hdn_quadrant.gds"
lib = { slow = "build/quadrant/views/hdn_quadrant_slow.lib", typical = "build/quadrant/views/hdn_quadrant_typical.lib", fast = "build/quadrant/views/hdn_quadrant_fast.lib" }
report = "build/signoff/hdn_quadrant/report.json"

# Power and area targets of the top, below the limits: the workload's power, the placed standard-cell area, and
# the power of the top's own cells, which is the total less the SRAMs (Liberty and allowance) and the partitions.
[[goal]]
figure = "power_mw"
max = 150.0

[[goal]]
figure = "cell_area_um2"
max = 285000.0

[[goal]]
figure = "top_cells_power_mw"
value = "power_mw - macro_power_mw"
max = 24.0

# Hold at the top's worst end, at ss and ff, in hand against the change from the flow's extraction to sign-off's.
[[goal]]
figure = "hold_slack_ns"
min = 0.030

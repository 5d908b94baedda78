include = ["signoff/hdn_top.limits.toml", "signoff/hdn_top_power.toml"]
design = "designs/hdn_top_eco.json"
patience = 3
related_clocks = [["clk", "s_axi_aclk"]]

# Release 2.1: the lane status register, made as a metal-only change of release 2.0's routed top from its spare
# cells, judged with the top's limits against the changed RTL, its bench and its synthesis.
[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/final/hdn_top.def"
gds = "build/eco/final/hdn_top.gds"

# Every cell of release 2.0 stays where it is, with its size, and the change is made on mcon, met1 to met3 and
# their vias.
[frozen]
start = "build/top/final/hdn_top.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["li1", "via3", "met4", "via4", "met5"]
reason = "release 2.1 takes its gates from the spare cells that release 2.0 placed, and leaves the base layers and the upper metals as released"

[[mode]]
name = "func"
sdc = ["constraints/hdn_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hdn_top/shift.sdc"]

# The layout reads run-time copies of both abstracts: the SRAM's with antenna gate areas on its inputs, the
# partition's without the met5 obstruction over a block that has no met5.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "hdn_quadrant"
lef = "build/top/views/hdn_quadrant.lef"
gds = "build/quadrant/views/hdn_quadrant.gds"
lib = { slow = "build/quadrant/views/hdn_quadrant_slow.lib", typical = "build/quadrant/views/hdn_quadrant_typical.lib", fast = "build/quadrant/views/hdn_quadrant_fast.lib" }
report = "build/signoff/hdn_quadrant/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0b00) or SLVERR (0b10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is 32 bits wide and address bits 1:0 are ignored, as the register map states"

[[timing.macro_pin]]
name = ["gen_lane*.u_table.u_sram/addr0*", "gen_lane*.u_table.u_sram/addr1*", "gen_lane*.u_table.u_sram/wmask0*"]
reason = "the SRAM view sets a 0.04 ns transition limit on these pins that no standard cell meets at the slow corner; the layout flow holds them to 0.75 ns and the project's clock slew check measures that at every corner"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
reason = "raw reset pins, each sampled by a two-flop synchronizer in its own domain"

# Power and area targets of the top, below the limits: the workload's power, the placed standard-cell area, and
# the power of the top's own cells, which is the total less the SRAMs (Liberty and allowance) and the partitions.
[[goal]]
figure = "power_mw"
max = 146.0

[[goal]]
figure = "cell_area_um2"
max = 270000.0

[[goal]]
figure = "top_cells_power_mw"
value = "power_mw - macro_power_mw"
max = 22.7

# Hold at the top's worst end, at ss and ff, in hand against the change from the flow's extraction to sign-off's.
[[goal]]
figure = "hold_slack_ns"
min = 0.030

# Targets of the metal-only change, on the figures of the frozen comparison
[[goal]]
figure = "nets_rerouted"
max = 100

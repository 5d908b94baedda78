include = "signoff/hdn_top.limits.toml"
design = "design.json"
patience = 3
related_clocks = [["clk", "s_axi_aclk"]]

[files]
synth = "build/top/synth/synth.v"
def = "build/top/place/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/hdn_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hdn_top/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "hdn_quadrant"
lef = "build/quadrant/views/hdn_quadrant.lef"
gds = "build/quadrant/views/hdn_quadrant.gds"
lib = { slow = "build/quadrant/views/hdn_quadrant_slow.lib", typical = "build/quadrant/views/hdn_quadrant_typical.lib", fast = "build/quadrant/views/hdn_quadrant_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

[[timing.macro_pin]]
name = ["gen_lane*.u_table.u_sram/addr0*", "gen_lane*.u_table.u_sram/addr1*", "gen_lane*.u_table.u_sram/wmask0*"]
reason = "the SRAM view sets a 0.04 ns transition limit on these pins that no standard cell meets at the slow corner; the constraints hold them to 0.75 ns"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
reason = "raw reset pins, each sampled by a two-flop synchronizer in its own domain"

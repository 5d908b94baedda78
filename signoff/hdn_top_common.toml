related_clocks = [["clk", "s_axi_aclk"]]
patience = 3

[files]
synth = "build/top/synth/synth.v"
def = "build/top/final/hdn_top.def"
gds = "build/top/final/hdn_top.gds"

# The layout reads a run-time copy of the SRAM's abstract, with antenna gate areas on its inputs.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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

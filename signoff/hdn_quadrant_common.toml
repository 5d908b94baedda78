[files]
synth = "build/quadrant/synth/synth.v"
def = "build/quadrant/final/hdn_quadrant.def"
gds = "build/quadrant/final/hdn_quadrant.gds"

# the top's table SRAM, only for the bench, which tests the partition where it stands
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

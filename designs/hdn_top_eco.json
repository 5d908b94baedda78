{
  "top": "hdn_top",
  "files": [
    "build/eco/src/rtl/hdn_pkg.sv",
    "build/eco/src/rtl/hdn_align.sv",
    "build/eco/src/rtl/hdn_axi_regs.sv",
    "build/eco/src/rtl/hdn_clock_gate.sv",
    "build/eco/src/rtl/hdn_feed.sv",
    "build/eco/src/rtl/hdn_fifo.sv",
    "build/eco/src/rtl/hdn_lane_in.sv",
    "build/eco/src/rtl/hdn_lookup.sv",
    "build/eco/src/rtl/hdn_node.sv",
    "build/eco/src/rtl/hdn_port.sv",
    "build/eco/src/rtl/hdn_quadrant.sv",
    "build/eco/src/rtl/hdn_reset_sync.sv",
    "build/eco/src/rtl/hdn_splitter.sv",
    "build/eco/src/rtl/hdn_table_ram.sv",
    "build/eco/src/rtl/hdn_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "s_axi_aclk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "s_axi_aresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "hdn_tb",
    "files": ["build/eco/src/tb/hdn_ref_model.sv", "build/eco/src/tb/hdn_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=spans",
      "+test=backpressure",
      "+test=unequal",
      "+test=single_lane",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=model_cases",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/hdn_ref_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "hdn_quadrant"],
  "platform": "sky130hd",
  "flow": {"config": "flow/hdn_top/config.mk", "sdc": ["constraints/hdn_top/func.sdc"]},
  "goal": {"figure": "bench_lane_rate", "claimed": 8.0},
  "lineage": {"kind": "own", "documents": []}
}

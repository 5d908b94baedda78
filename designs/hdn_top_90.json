{
  "top": "hdn_top",
  "files": [
    "rtl/hdn_pkg.sv",
    "rtl/hdn_align.sv",
    "rtl/hdn_axi_regs.sv",
    "rtl/hdn_clock_gate.sv",
    "rtl/hdn_feed.sv",
    "rtl/hdn_fifo.sv",
    "rtl/hdn_lane_in.sv",
    "rtl/hdn_lookup.sv",
    "rtl/hdn_node.sv",
    "rtl/hdn_port.sv",
    "rtl/hdn_quadrant.sv",
    "rtl/hdn_reset_sync.sv",
    "rtl/hdn_splitter.sv",
    "rtl/hdn_table_ram.sv",
    "rtl/hdn_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 22.222,
      "target_ns": 22.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hdn_tb",
    "files": [
      "tb/hdn_ref_model.sv",
      "tb/hdn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=11.111",
      "+test=latency +period_ns=11.111",
      "+test=spans +period_ns=11.111",
      "+test=backpressure +period_ns=11.111",
      "+test=unequal +period_ns=11.111",
      "+test=single_lane +period_ns=11.111",
      "+test=axi +period_ns=11.111",
      "+test=reset_core +period_ns=11.111",
      "+test=reset_axi +period_ns=11.111",
      "+test=reset_both +period_ns=11.111",
      "+test=model_cases +period_ns=11.111",
      "+test=random +seed=7 +period_ns=11.111"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hdn_ref_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "hdn_quadrant"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/hdn_top/config.mk",
    "sdc": [
      "constraints/hdn_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_rate",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

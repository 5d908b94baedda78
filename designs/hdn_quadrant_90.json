{
  "top": "hdn_quadrant",
  "files": [
    "rtl/hdn_pkg.sv",
    "rtl/hdn_clock_gate.sv",
    "rtl/hdn_fifo.sv",
    "rtl/hdn_node.sv",
    "rtl/hdn_port.sv",
    "rtl/hdn_splitter.sv",
    "rtl/hdn_quadrant.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hdn_tb",
    "instance": "dut.u_quadrant_0",
    "files": [
      "rtl/hdn_align.sv",
      "rtl/hdn_axi_regs.sv",
      "rtl/hdn_feed.sv",
      "rtl/hdn_lane_in.sv",
      "rtl/hdn_lookup.sv",
      "rtl/hdn_reset_sync.sv",
      "rtl/hdn_table_ram.sv",
      "rtl/hdn_top.sv",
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
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/hdn_quadrant/config.mk",
    "sdc": [
      "constraints/hdn_quadrant/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": 10
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

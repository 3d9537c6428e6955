{
  "top": "saumur_xbar",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/xbar_sync.sv",
    "rtl/xbar_reset_sync.sv",
    "rtl/xbar_clock_gate.sv",
    "rtl/xbar_sram.sv",
    "rtl/xbar_cu_ingress.sv",
    "rtl/xbar_req_arbiter.sv",
    "rtl/xbar_req_mux.sv",
    "rtl/xbar_req_queue.sv",
    "rtl/xbar_rsp_ingress.sv",
    "rtl/xbar_rsp_alloc.sv",
    "rtl/xbar_rsp_select.sv",
    "rtl/xbar_rob.sv",
    "rtl/xbar_regs.sv",
    "rtl/saumur_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "saumur_xbar_tb",
    "files": [
      "tb/xbar_ref_model.sv",
      "tb/xbar_cu_driver.sv",
      "tb/xbar_l2_model.sv",
      "tb/saumur_xbar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=config",
      "+test=credits",
      "+test=backpressure",
      "+test=errors",
      "+test=stream",
      "+test=workload +seed=2",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/xbar_ref_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "sdc/saumur_xbar_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_req_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "ha_slice",
  "files": [
    "rtl/ha_pkg.sv",
    "rtl/ha_clk_gate.sv",
    "rtl/ha_sram_1r1w_64x64.sv",
    "rtl/ha_slice_cfg.sv",
    "rtl/ha_intake.sv",
    "rtl/ha_rsp_merge.sv",
    "rtl/ha_entry_ctrl.sv",
    "rtl/ha_issue.sv",
    "rtl/ha_out.sv",
    "rtl/ha_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ha_slice_tb",
    "files": [
      "model/ha_ref_pkg.sv",
      "tb/ha_slice_agents.sv",
      "tb/ha_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=early +seed=3",
      "+test=latency +seed=4",
      "+test=dr4 +seed=5",
      "+test=dr6 +seed=6",
      "+test=forwards +seed=7",
      "+test=errors +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ha_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ha_slice/config.mk",
    "sdc": [
      "constraints/ha_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "ha_top",
  "files": [
    "build/ha_top_eco1/src/rtl/ha_pkg.sv",
    "build/ha_top_eco1/src/rtl/ha_clk_gate.sv",
    "build/ha_top_eco1/src/rtl/ha_clk_mux.sv",
    "build/ha_top_eco1/src/rtl/ha_credit_return.sv",
    "build/ha_top_eco1/src/rtl/ha_entry_ctrl.sv",
    "build/ha_top_eco1/src/rtl/ha_flop_fifo.sv",
    "build/ha_top_eco1/src/rtl/ha_intake.sv",
    "build/ha_top_eco1/src/rtl/ha_issue.sv",
    "build/ha_top_eco1/src/rtl/ha_out.sv",
    "build/ha_top_eco1/src/rtl/ha_out_merge.sv",
    "build/ha_top_eco1/src/rtl/ha_reg_cdc.sv",
    "build/ha_top_eco1/src/rtl/ha_regs.sv",
    "build/ha_top_eco1/src/rtl/ha_rsp_merge.sv",
    "build/ha_top_eco1/src/rtl/ha_rsp_queue.sv",
    "build/ha_top_eco1/src/rtl/ha_rst_sync.sv",
    "build/ha_top_eco1/src/rtl/ha_slice.sv",
    "build/ha_top_eco1/src/rtl/ha_slice_cfg.sv",
    "build/ha_top_eco1/src/rtl/ha_sram_1r1w_64x64.sv",
    "build/ha_top_eco1/src/rtl/ha_steer.sv",
    "build/ha_top_eco1/src/rtl/ha_sync.sv",
    "build/ha_top_eco1/src/rtl/ha_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_reg",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_scan",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ha_top_tb",
    "files": [
      "build/ha_top_eco1/src/model/ha_ref_pkg.sv",
      "build/ha_top_eco1/src/tb/ha_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2 +also=forward_hold",
      "+test=conflict +seed=512 +cases=forward_ahead,waiter_follows_target",
      "+test=writeback +seed=4 +also=uncached_reader +cases=writeback_pair,outside_reader",
      "+test=early_rsp +seed=5 +cases=request_sweep,kept_type",
      "+test=errors +seed=6 +cases=stray_ack,outside_reserved,outside_walk,outside_every",
      "+test=regs +seed=7 +cases=test_mode_access,write_at_core_reset,outside_clear",
      "+test=core_reset +seed=8 +cases=writeback_after_reset,outside_core_reset",
      "+test=reg_reset +seed=9 +cases=outside_reg_reset",
      "+test=random +seed=11",
      "+test=wait_pairs +seed=12",
      "+test=forward_pairs +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/ha_top_eco1/src/model/ha_ref_pkg.sv",
  "macros": [
    "ha_slice",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ha_top/config.mk",
    "sdc": [
      "constraints/ha_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "ha_top",
  "files": [
    "rtl/ha_pkg.sv",
    "rtl/ha_clk_gate.sv",
    "rtl/ha_clk_mux.sv",
    "rtl/ha_credit_return.sv",
    "rtl/ha_entry_ctrl.sv",
    "rtl/ha_flop_fifo.sv",
    "rtl/ha_intake.sv",
    "rtl/ha_issue.sv",
    "rtl/ha_out.sv",
    "rtl/ha_out_merge.sv",
    "rtl/ha_reg_cdc.sv",
    "rtl/ha_regs.sv",
    "rtl/ha_rsp_merge.sv",
    "rtl/ha_rsp_queue.sv",
    "rtl/ha_rst_sync.sv",
    "rtl/ha_slice.sv",
    "rtl/ha_slice_cfg.sv",
    "rtl/ha_sram_1r1w_64x64.sv",
    "rtl/ha_steer.sv",
    "rtl/ha_sync.sv",
    "rtl/ha_top.sv"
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
      "model/ha_ref_pkg.sv",
      "tb/ha_top_tb.sv"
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
      "+test=core_reset +seed=8 +cases=writeback_after_reset,held_past_reset,ack_reset_window,outside_core_reset",
      "+test=reg_reset +seed=9 +cases=held_past_reg_reset,outside_reg_reset",
      "+test=random +seed=11",
      "+test=wait_pairs +seed=12",
      "+test=forward_pairs +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ha_ref_pkg.sv",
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

{
  "top": "rac",
  "files": [
    "rtl/rac_pkg.sv",
    "rtl/rac_sram_64x64.sv",
    "rtl/rac_sram_256x64.sv",
    "rtl/rac_clock_gate.sv",
    "rtl/rac_reset_sync.sv",
    "rtl/rac_bank.sv",
    "rtl/rac_steer.sv",
    "rtl/rac_rspq.sv",
    "rtl/rac_regs.sv",
    "rtl/rac_stats.sv",
    "rtl/rac_victim.sv",
    "rtl/rac_plru.sv",
    "rtl/rac_init.sv",
    "rtl/rac_updq.sv",
    "rtl/rac_replayq.sv",
    "rtl/rac_tracker.sv",
    "rtl/rac_invq.sv",
    "rtl/rac_writeback.sv",
    "rtl/rac_missq.sv",
    "rtl/rac_decide.sv",
    "rtl/rac_pipe.sv",
    "rtl/rac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "cfg_clk",
      "period_ns": 14.28,
      "target_ns": 14.28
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
    "top": "rac_tb",
    "files": [
      "model/rac_ref_pkg.sv",
      "tb/rac_tb_pkg.sv",
      "tb/rac_hold_check.sv",
      "tb/rac_bridge.sv",
      "tb/rac_engine.sv",
      "tb/rac_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=backpressure",
      "+test=errors",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2 +sets=1 +tags=7",
      "+test=random +seed=3 +sets=1 +tags=5 +write_pct=70 +inv_pct=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rac_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accepted_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

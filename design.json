{
  "top": "ccm",
  "files": [
    "rtl/ccm_pkg.sv",
    "rtl/ccm_solver_pkg.sv",
    "rtl/ccm.sv",
    "rtl/ccm_apply.sv",
    "rtl/ccm_apply_coef.sv",
    "rtl/ccm_apply_lane.sv",
    "rtl/ccm_apply_skid.sv",
    "rtl/ccm_clock_gate.sv",
    "rtl/ccm_crossing.sv",
    "rtl/ccm_divider.sv",
    "rtl/ccm_frontend.sv",
    "rtl/ccm_frontend_divider.sv",
    "rtl/ccm_multiplier.sv",
    "rtl/ccm_reset_sync.sv",
    "rtl/ccm_smoother.sv",
    "rtl/ccm_solver.sv",
    "rtl/ccm_solver_datapath.sv",
    "rtl/ccm_solver_program.sv",
    "rtl/ccm_sram_256x48.sv",
    "rtl/ccm_sram_256x64.sv",
    "rtl/ccm_stats.sv",
    "rtl/ccm_stats_product.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_fab",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ccm_tb",
    "files": [
      "tb/ccm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=stream",
      "+test=virus",
      "+test=config",
      "+test=stall",
      "+test=reset_pix",
      "+test=reset_fab",
      "+test=refit",
      "+test=disagree",
      "+test=lumaswap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ccm_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ccm_flow.sdc"
    ]
  },
  "goal": {
    "figure": "ir_drop_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

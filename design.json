{
  "top": "redhead_rlm",
  "files": [
    "rtl/rlm_pkg.sv",
    "rtl/rlm_tables_pkg.sv",
    "rtl/rlm_sync.sv",
    "rtl/rlm_clock_gate.sv",
    "rtl/rlm_log2.sv",
    "rtl/rlm_sram_256x64.sv",
    "rtl/rlm_sram_256x32.sv",
    "rtl/rlm_fft_pipe.sv",
    "rtl/rlm_est_gold.sv",
    "rtl/rlm_est_ls.sv",
    "rtl/rlm_est_interp.sv",
    "rtl/rlm_est_noise.sv",
    "rtl/rlm_est_scale.sv",
    "rtl/rlm_estimator.sv",
    "rtl/rlm_grid.sv",
    "rtl/rlm_addr_gen.sv",
    "rtl/rlm_gather.sv",
    "rtl/rlm_sinr_lane.sv",
    "rtl/rlm_cce_accum.sv",
    "rtl/rlm_bler_table.sv",
    "rtl/rlm_candidate.sv",
    "rtl/rlm_result_out.sv",
    "rtl/rlm_apb_bridge.sv",
    "rtl/rlm_regs.sv",
    "rtl/rlm_job_ctrl.sv",
    "rtl/redhead_rlm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "redhead_rlm_tb",
    "files": [
      "tb/rlm_tb_pkg.sv",
      "tb/rlm_tb_apb_master.sv",
      "tb/rlm_tb_fft_driver.sv",
      "tb/rlm_tb_fft_checker.sv",
      "tb/rlm_tb_result_monitor.sv",
      "tb/rlm_tb_xcheck.sv",
      "tb/redhead_rlm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=passthrough",
      "+test=regs",
      "+test=errors,flag_missing",
      "+test=coreset_configs",
      "+test=reset_clk",
      "+test=reset_pclk",
      "+test=short_reset",
      "+test=backpressure",
      "+test=snapshot_order,snapshot_status,capture_spacing",
      "+test=xcheck",
      "+test=deep_fade"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rlm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coreset_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "howlite",
  "files": [
    "rtl/howlite_sync.sv",
    "rtl/howlite_reset_sync.sv",
    "rtl/howlite_clock_gate.sv",
    "rtl/howlite_sram_256x64.sv",
    "rtl/howlite_prefix_or.sv",
    "rtl/howlite_interp.sv",
    "rtl/howlite_match_lane.sv",
    "rtl/howlite_window.sv",
    "rtl/howlite_window_ctrl.sv",
    "rtl/howlite_consistency.sv",
    "rtl/howlite_matcher.sv",
    "rtl/howlite_row_writer.sv",
    "rtl/howlite_row_pair_ctrl.sv",
    "rtl/howlite_depth_lane.sv",
    "rtl/howlite_depth_ctrl.sv",
    "rtl/howlite_point_out.sv",
    "rtl/howlite_apb_regs.sv",
    "rtl/howlite_config_cdc.sv",
    "rtl/howlite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "howlite_tb",
    "files": [
      "tb/howlite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=invalid",
      "+test=disparity",
      "+test=depth",
      "+test=config",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb",
      "+test=framing"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/howlite_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Power-Speed Trade-off in Parallel Prefix Circuits"
    ]
  }
}

{
  "top": "howlite",
  "files": [
    "rtl/howlite_sync.sv",
    "rtl/howlite_reset_sync.sv",
    "rtl/howlite_clock_gate.sv",
    "rtl/howlite_sram_256x64.sv",
    "rtl/howlite.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 7.407, "target_ns": 7.407},
    {"port": "pclk", "period_ns": 20.0,  "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "howlite_tb",
    "files": ["tb/howlite_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_row_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Power-Speed Trade-off in Parallel Prefix Circuits"]}
}

{
  "top": "rld_top",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.68, "target_ns": 8.68},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rld_tb",
    "files": ["tb/rld_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=errors",
      "+test=idle",
      "+test=superframe",
      "+test=reset",
      "+test=apb",
      "+test=shared",
      "+test=contention",
      "+test=credits",
      "+test=beams",
      "+test=workload",
      "+test=slots"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rld_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "rld_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/rld_top/config.mk", "sdc": ["constraints/rld_top.sdc", "constraints/rld_top_func.sdc"]},
  "goal": {"figure": "bench_rx_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

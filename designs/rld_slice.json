{
  "top": "rld_slice",
  "files": [
    "rtl/rld_slice*.sv",
    "rtl/rld_sram_512x64.sv",
    "rtl/rld_sram_256x32.sv",
    "rtl/rld_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.68, "target_ns": 8.68}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "rld_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/rld_top*.sv",
      "rtl/rld_sram_512x32.sv",
      "rtl/rld_sync.sv",
      "rtl/rld_reset_sync.sv",
      "tb/rld_tb.sv"
    ],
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
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/rld_slice/config.mk", "sdc": ["constraints/rld_slice.sdc", "constraints/rld_slice_func.sdc"]},
  "goal": {"figure": "bench_rx_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

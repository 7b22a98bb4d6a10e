{
  "top": "pdaf_top",
  "files": [
    "rtl/pdaf_sync.sv",
    "rtl/pdaf_reset_sync.sv",
    "rtl/pdaf_clock_gate.sv",
    "rtl/pdaf_clock_mux.sv",
    "rtl/pdaf_occ.sv",
    "rtl/pdaf_snapshot.sv",
    "rtl/pdaf_sram_2p_512x32.sv",
    "rtl/pdaf_sram_1p_512x64.sv",
    "rtl/pdaf_sram_1p_512x32.sv",
    "rtl/pdaf_regs.sv",
    "rtl/pdaf_input.sv",
    "rtl/pdaf_compensate.sv",
    "rtl/pdaf_accumulate.sv",
    "rtl/pdaf_lane.sv",
    "rtl/pdaf_correlate.sv",
    "rtl/pdaf_stream.sv",
    "rtl/pdaf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "clk_rd", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "clk_reg", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_rd_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pdaf_tb",
    "files": ["tb/pdaf_tb_pkg.sv", "tb/pdaf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=workload +core_period_ns=8.474", "+test=registers", "+test=malformed", "+test=frames", "+test=gains", "+test=disparity", "+test=backpressure +core_period_ns=8.0,8.474", "+test=resets_rows +core_period_ns=8.0,8.474", "+test=resets_registers", "+test=test_mode", "+test=saturate"]
  },
  "spec": "doc/specification.rst",
  "model": "model/pdaf_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/pdaf_top.sdc"]},
  "goal": {"figure": "bench_band_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "demo",
  "clocks": [
    {"port": "clk_core", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "clk_rd", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "flow": {"sdc": ["good.sdc"]}
}

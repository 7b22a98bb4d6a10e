kind = "block"
kit = "ihp-sg13g2"
cells = 62000
[limits]
ir_drop_pct = 3
[power]
mode = "func"
workload = "test=workload"
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"
[timing]
max_delay_ns = 7.5
# core grade of release 3.0: 125 MHz, set by the SRAMs' read at the slow corner
[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]
[[timing.clock]]
name = "clk_rd"
modes = ["func", "capture"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]
[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
[[timing.port]]
name = "pix_*"
modes = ["func", "capture"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20
[[timing.port]]
name = "crv_*"
modes = ["func", "capture"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20
[[timing.port]]
name = "reg_*"
modes = ["func", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20
[[timing.port]]
name = "test_*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
[[goal]]
figure = "bench_row_cycles"
max = 1030
[[goal]]
figure = "bench_band_cycles"
max = 1300
[[goal]]
figure = "bench_band_latency_cycles"
max = 2800
# outline fixed at RTL freeze: 52% utilisation at 1.5:1, die 2,296 x 1,540 um
[[goal]]
figure = "die_area_um2"
min = 3535000
max = 3536000
# power recovery of release 2.0: at least 15% below release 1.1's 20.53 mW; held at the 125 MHz grade
[[goal]]
figure = "power_mw"
max = 17.4

include = "signoff/pdaf_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pdaf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdaf_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pdaf_top.sdc"]

# clk_core and clk_rd keep running in shift and clock the OCC synchronisers
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_rd"
modes = ["shift"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# reset bypass in test modes
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rd_n", "rst_reg_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronisers, so the tester drives every reset pin directly while scan_clk is stopped"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rd_n"]
to = ["u_occ_core.*", "u_occ_rd.*"]
modes = ["func"]
reason = "the OCC flops take the raw reset so that the clocks run during a reset. In func their reset state (gate open, mux on the functional clock) is the state they hold, so the release moves only the test_occ synchroniser, whose second stage absorbs it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rd_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset port is asserted and released through a two-flop synchroniser on its own clock"

# OCC capture enables
[[crossing]]
scheme = "synchroniser"
from = ["test_occ_core", "test_occ_rd"]
reason = "outside pins, synchronised on the raw functional clock inside each OCC"

# levels and handshake requests and acknowledges
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_enable", "u_regs.gain_req", "u_compensate.gain_ack", "u_regs.snap_core_req", "u_snap_core.ack", "u_regs.snap_rd_req", "u_snap_rd.ack", "u_accumulate.core_busy", "u_input.row_req", "u_accumulate.row_ack"]
reason = "levels and four-phase handshake signals, each driven from a flop and taken by one pdaf_sync in the receiving domain"

# data held by a synchronised handshake
[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_band_rows", "u_regs.cfg_frame_rows", "u_regs.cfg_black_level"]
reason = "configuration changes only while cfg_enable is low. A write needs the enable low, and rst_reg_n clears the enable at once but loads these registers only at the first clk_reg edge after its synchronised release, at least 320 ns later. Each domain copies them when its synchronised enable rises, within three of its own cycles"

[[crossing]]
scheme = "qualified"
from = ["u_regs.gain_index", "u_regs.gain_word"]
reason = "held while gain_req is high, and written only after the core has seen the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_snap_core.data_out", "u_snap_rd.data_out"]
reason = "snapshot registers are held while their acknowledge is high, and read only after the register domain has seen the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_input.row_req_data", "u_input.row_req_first", "u_input.row_req_last"]
reason = "row flags load only as row_req rises and have no reset, so they hold while row_req is high and after rst_rd_n clears row_req, until the next request. The core latches them only when it takes the synchronised request"

[[inserted]]
hold = { test_se = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan flops and chains are inserted and stitched in the flow, and test_se low gives functional mode"

# register port bits that the register map leaves unused
[[allow]]
what = "constant_output"
names = ["reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "no register holds bits 24 to 31, and the ID value 0x50444146 has only bits 28 and 30 set among them, so these read bits are always 0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable field is GAIN_LO and GAIN_HI at bits 23 to 0, so write data bits 24 to 31 are ignored"

# faults of this design, each planted in a copy
[[fault]]
patch = "tests/faults/accumulate_write_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/frame_last_row_unflagged.patch"
fails = "bench:run/test=frames"

[[fault]]
patch = "tests/faults/occ_third_pulse.patch"
command = "make occ-sim"
says = "not exactly two pulses"

[[fault]]
name = "broken_scan_chain"
build = "openroad -no_init -no_splash -exit tests/faults/break_scan_chain.tcl"
needs = ["build/flow/7_detail_place.odb", "build/flow/reports/scan_chains.rpt"]
command = "make chain-sim"
says = "CHAINS FAIL"

[[fault]]
patch = "tests/faults/lane_group_gate_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/counters_wrap.patch"
fails = "bench:run/test=saturate"

[[fault]]
patch = "tests/faults/band_gates_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/compensate_release_first_word.patch"
fails = "bench:run/test=backpressure,core_period_ns=8.0,8.474"

[[fault]]
patch = "tests/faults/regs_rdata_before_ack.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/accumulate_take_before_enable.patch"
fails = "bench:run/test=resets_rows,core_period_ns=8.0,8.474"

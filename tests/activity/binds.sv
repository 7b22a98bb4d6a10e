// Items of the activity probe: every clock gate, macro enable and register bank
`timescale 1ns/1ps

// A bank line names the register, the clock its always_ff block runs on and the
// condition under which that block assigns it. The lines follow the RTL by hand,
// so a changed always_ff block needs its line changed too. Implicit nets are off
// here, so a renamed or removed signal stops the compile instead of counting a
// floating net; a changed condition does not.
`default_nettype none

// clock ports
bind pdaf_top pdaf_activity_clocks activity_clocks (.clk_core(clk_core), .clk_rd(clk_rd), .clk_reg(clk_reg));

// every clock gate, open when its latch passes the next pulse
bind pdaf_clock_gate pdaf_activity_count #("open") activity_open (clk, enable | test_enable);

// macro enables, the row buffers written on clk_rd and read on clk_core
bind pdaf_sram_1p_512x64 pdaf_activity_count #("u_macro.A_MEN") activity_a_men (clk, men);
bind pdaf_sram_1p_512x64 pdaf_activity_count #("u_macro.A_WEN") activity_a_wen (clk, wen);
bind pdaf_sram_1p_512x32 pdaf_activity_count #("u_macro.A_MEN") activity_a_men (clk, men);
bind pdaf_sram_1p_512x32 pdaf_activity_count #("u_macro.A_WEN") activity_a_wen (clk, wen);
bind pdaf_sram_2p_512x32 pdaf_activity_count #("u_macro.A_MEN", "clk_rd") activity_a_men (wr_clk, wr_en);
bind pdaf_sram_2p_512x32 pdaf_activity_count #("u_macro.B_MEN", "clk_core") activity_b_men (rd_clk, rd_en);

// correlator lane groups, one gated clock each
bind pdaf_correlate pdaf_activity_groups #(.GROUPS(GROUPS)) activity_groups (group_clock);

// synchronisers
bind pdaf_sync pdaf_activity_count #("stage1") activity_stage1 (clk, 1'b1);
bind pdaf_sync pdaf_activity_count #("stage2") activity_stage2 (clk, 1'b1);

// reset synchronisers
bind pdaf_reset_sync pdaf_activity_count #("stage1") activity_stage1 (clk, 1'b1);
bind pdaf_reset_sync pdaf_activity_count #("stage2") activity_stage2 (clk, 1'b1);

// clock controllers
bind pdaf_occ pdaf_activity_count #("shift_seen") activity_shift_seen (clk_in, 1'b1);
bind pdaf_occ pdaf_activity_count #("pulses_left") activity_pulses_left (clk_in, ~mode_sync | want_scan | (shift_fall & occ_sync) | gate_next);
bind pdaf_occ pdaf_activity_count #("gate_enable") activity_gate_enable (clk_in, 1'b1);
bind pdaf_occ pdaf_activity_count #("select") activity_select (clk_in, ~gate_enable);

// status snapshots
// data_out loads on capture, behind its own gate or not, so one item serves both.
bind pdaf_snapshot pdaf_activity_count #("taken") activity_taken (clk, 1'b1);
bind pdaf_snapshot pdaf_activity_count #("data_out") activity_data_out (clk, capture);
bind pdaf_snapshot pdaf_activity_count #("live") activity_live (clk, 1'b1);
bind pdaf_snapshot pdaf_activity_count #("ack") activity_ack (clk, 1'b1);

// register port
bind pdaf_regs pdaf_activity_count #("req_q") activity_req_q (clk, 1'b1);
bind pdaf_regs pdaf_activity_count #("write_q") activity_write_q (clk, 1'b1);
bind pdaf_regs pdaf_activity_count #("addr_q") activity_addr_q (clk, 1'b1);
bind pdaf_regs pdaf_activity_count #("wdata_q") activity_wdata_q (clk, 1'b1);
bind pdaf_regs pdaf_activity_count #("settle") activity_settle (clk, !settled);
bind pdaf_regs pdaf_activity_count #("state") activity_state (clk, start | ((state == REQUEST) & settled & ~handshake_ack) | ((state == RELEASE) & handshake_ack) | ((state == FINISH) & ~handshake_ack) | (!(state inside {IDLE, REQUEST, RELEASE, FINISH}) & ~req_q));
bind pdaf_regs pdaf_activity_count #("use_gain") activity_use_gain (clk, start);
bind pdaf_regs pdaf_activity_count #("use_core") activity_use_core (clk, start);
bind pdaf_regs pdaf_activity_count #("reg_ack") activity_reg_ack (clk, 1'b1);
bind pdaf_regs pdaf_activity_count #("gain_req") activity_gain_req (clk, ((state == REQUEST) & settled & ~handshake_ack) | ((state == RELEASE) & handshake_ack));
bind pdaf_regs pdaf_activity_count #("snap_core_req") activity_snap_core_req (clk, ((state == REQUEST) & settled & ~handshake_ack) | ((state == RELEASE) & handshake_ack));
bind pdaf_regs pdaf_activity_count #("snap_rd_req") activity_snap_rd_req (clk, ((state == REQUEST) & settled & ~handshake_ack) | ((state == RELEASE) & handshake_ack));
bind pdaf_regs pdaf_activity_count #("reg_rdata") activity_reg_rdata (read_clock, (start & ~(gain_commit | core_read | rd_read)) | (~start & read_finish));
bind pdaf_regs pdaf_activity_count #("crossed_value") activity_crossed_value (crossed_clock, read_done);
bind pdaf_regs pdaf_activity_count #("cfg_enable") activity_cfg_enable (config_clock, start & write_q & (addr_q == ADDR_CTRL));
bind pdaf_regs pdaf_activity_count #("cfg_band_rows") activity_cfg_band_rows (shape_clock, (rst_n & ~config_fresh) | (start & write_q & (addr_q == ADDR_BAND_ROWS) & ~cfg_enable));
bind pdaf_regs pdaf_activity_count #("cfg_frame_rows") activity_cfg_frame_rows (shape_clock, (rst_n & ~config_fresh) | (start & write_q & (addr_q == ADDR_FRAME_ROWS) & ~cfg_enable));
bind pdaf_regs pdaf_activity_count #("cfg_black_level") activity_cfg_black_level (shape_clock, (rst_n & ~config_fresh) | (start & write_q & (addr_q == ADDR_BLACK_LEVEL) & ~cfg_enable));
bind pdaf_regs pdaf_activity_count #("config_fresh") activity_config_fresh (clk, ~config_fresh);
bind pdaf_regs pdaf_activity_count #("gain_next") activity_gain_next (config_clock, (start & write_q & (addr_q == ADDR_GAIN_INDEX)) | gain_advance);
bind pdaf_regs pdaf_activity_count #("gain_low") activity_gain_low (config_clock, start & write_q & (addr_q == ADDR_GAIN_LO));
bind pdaf_regs pdaf_activity_count #("gain_high") activity_gain_high (config_clock, start & write_q & (addr_q == ADDR_GAIN_HI) & ~cfg_enable);
bind pdaf_regs pdaf_activity_count #("refused") activity_refused (config_clock, start & write_q & (((addr_q == ADDR_GAIN_HI) & cfg_enable) | ((addr_q == ADDR_STATUS) & wdata_q[2])));
bind pdaf_regs pdaf_activity_count #("gain_index") activity_gain_index (word_clock, gain_load);
bind pdaf_regs pdaf_activity_count #("gain_word") activity_gain_word (word_clock, gain_load);

// pixel input
bind pdaf_input pdaf_activity_count #("valid_q") activity_valid_q (clk, 1'b1);
bind pdaf_input pdaf_activity_count #("tag_q") activity_tag_q (clk, 1'b1);
bind pdaf_input pdaf_activity_count #("data_q") activity_data_q (clk, 1'b1);
bind pdaf_input pdaf_activity_count #("prev_valid") activity_prev_valid (clk, 1'b1);
bind pdaf_input pdaf_activity_count #("prev_tag") activity_prev_tag (clk, 1'b1);
bind pdaf_input pdaf_activity_count #("beat_count") activity_beat_count (clk, row_first | (valid_q & (beat_count != BEAT_LIMIT)));
bind pdaf_input pdaf_activity_count #("enable_seen") activity_enable_seen (clk, 1'b1);
bind pdaf_input pdaf_activity_count #("restart_wait") activity_restart_wait (clk, 1'b1);
bind pdaf_input pdaf_activity_count #("frame_rows") activity_frame_rows (clk, restart);
bind pdaf_input pdaf_activity_count #("black_level") activity_black_level (clk, restart);
bind pdaf_input pdaf_activity_count #("settle") activity_settle (clk, !settled);
bind pdaf_input pdaf_activity_count #("waiting") activity_waiting (clk, frame_row | restart);
bind pdaf_input pdaf_activity_count #("frame_count") activity_frame_count (clk, frame_row & ~done_now);
bind pdaf_input pdaf_activity_count #("frame_done") activity_frame_done (clk, frame_row | restart);
bind pdaf_input pdaf_activity_count #("writing") activity_writing (clk, row_first | row_end);
bind pdaf_input pdaf_activity_count #("row_last") activity_row_last (clk, write_row);
bind pdaf_input pdaf_activity_count #("sticky") activity_sticky (clk, start_first | restart | request_row);
bind pdaf_input pdaf_activity_count #("row_req") activity_row_req (clk, request_row | (row_req & ack_sync) | (close_pending & channel_idle));
bind pdaf_input pdaf_activity_count #("row_req_data") activity_row_req_data (clk, request_row | (close_pending & channel_idle));
bind pdaf_input pdaf_activity_count #("row_req_first") activity_row_req_first (clk, request_row | (close_pending & channel_idle));
bind pdaf_input pdaf_activity_count #("row_req_last") activity_row_req_last (clk, request_row | (close_pending & channel_idle));
bind pdaf_input pdaf_activity_count #("close_pending") activity_close_pending (clk, (close_pending & channel_idle & ~request_row) | (drop_row & last_now) | (discard_row & row_last));
bind pdaf_input pdaf_activity_count #("rows_dropped") activity_rows_dropped (clk, (skip_row | drop_row) & ~&rows_dropped);
bind pdaf_input pdaf_activity_count #("rows_discarded") activity_rows_discarded (clk, discard_row & ~&rows_discarded);
bind pdaf_input pdaf_activity_count #("low_l") activity_low_l (clk, valid_q & ~beat_index[0]);
bind pdaf_input pdaf_activity_count #("low_r") activity_low_r (clk, valid_q & ~beat_index[0]);
bind pdaf_input pdaf_activity_count #("rb_wr_en") activity_rb_wr_en (clk, 1'b1);
bind pdaf_input pdaf_activity_count #("rb_wr_addr") activity_rb_wr_addr (clk, write_beat);
bind pdaf_input pdaf_activity_count #("rb_wr_data_l") activity_rb_wr_data_l (clk, write_beat);
bind pdaf_input pdaf_activity_count #("rb_wr_data_r") activity_rb_wr_data_r (clk, write_beat);

// gain compensation
bind pdaf_compensate pdaf_activity_count #("reading") activity_reading (clk, row_start | (read_now & (read_addr == 9'd511)));
bind pdaf_compensate pdaf_activity_count #("read_gap") activity_read_gap (clk, 1'b1);
bind pdaf_compensate pdaf_activity_count #("read_addr") activity_read_addr (clk, read_now);
bind pdaf_compensate pdaf_activity_count #("read_pipe") activity_read_pipe (clk, 1'b1);
bind pdaf_compensate pdaf_activity_count #("row_release") activity_row_release (clk, 1'b1);
bind pdaf_compensate pdaf_activity_count #("rb_rd_en") activity_rb_rd_en (clk, 1'b1);
bind pdaf_compensate pdaf_activity_count #("gain_ack") activity_gain_ack (clk, gt_wen | ~gain_req_sync);
bind pdaf_compensate pdaf_activity_count #("gt_men") activity_gt_men (clk, 1'b1);
bind pdaf_compensate pdaf_activity_count #("gt_wen") activity_gt_wen (clk, 1'b1);
bind pdaf_compensate pdaf_activity_count #("left_bins") activity_left_bins (clk_left, 1'b1);
bind pdaf_compensate pdaf_activity_count #("right_bins") activity_right_bins (clk_right, 1'b1);
bind pdaf_compensate pdaf_activity_count #("gains") activity_gains (clk_gain, 1'b1);
bind pdaf_compensate pdaf_activity_count #("right_phase") activity_right_phase (clk_product, 1'b1);
bind pdaf_compensate pdaf_activity_count #("low_even") activity_low_even (clk_product, 1'b1);
bind pdaf_compensate pdaf_activity_count #("high_even") activity_high_even (clk_product, 1'b1);
bind pdaf_compensate pdaf_activity_count #("low_odd") activity_low_odd (clk_product, 1'b1);
bind pdaf_compensate pdaf_activity_count #("high_odd") activity_high_odd (clk_product, 1'b1);
bind pdaf_compensate pdaf_activity_count #("comp_left") activity_comp_left (clk_product, read_pipe[2]);
bind pdaf_compensate pdaf_activity_count #("comp_right") activity_comp_right (clk_product, read_pipe[3]);
bind pdaf_compensate pdaf_activity_count #("comp_valid") activity_comp_valid (clk, 1'b1);
bind pdaf_compensate pdaf_activity_count #("comp_index") activity_comp_index (clk, comp_valid);

// accumulation and band control
bind pdaf_accumulate pdaf_activity_count #("core_enable") activity_core_enable (clk, ~enable_sync | enable_rise);
bind pdaf_accumulate pdaf_activity_count #("rows_limit") activity_rows_limit (band_clock, enable_rise);
bind pdaf_accumulate pdaf_activity_count #("settle") activity_settle (clk, !settled);
bind pdaf_accumulate pdaf_activity_count #("row_ack") activity_row_ack (clk, take | (~req_sync & released));
bind pdaf_accumulate pdaf_activity_count #("released") activity_released (clk, take | row_release);
bind pdaf_accumulate pdaf_activity_count #("req_pending") activity_req_pending (clk, 1'b1);
bind pdaf_accumulate pdaf_activity_count #("held_data") activity_held_data (clk, take);
bind pdaf_accumulate pdaf_activity_count #("held_first") activity_held_first (clk, take);
bind pdaf_accumulate pdaf_activity_count #("held_last") activity_held_last (clk, take);
bind pdaf_accumulate pdaf_activity_count #("synced") activity_synced (clk, enable_rise | execute);
bind pdaf_accumulate pdaf_activity_count #("band_open") activity_band_open (clk, enable_rise | start | close_band);
bind pdaf_accumulate pdaf_activity_count #("acc_bank") activity_acc_bank (clk, close_band);
bind pdaf_accumulate pdaf_activity_count #("open_rows") activity_open_rows (band_clock, start);
bind pdaf_accumulate pdaf_activity_count #("band_count") activity_band_count (number_clock, (execute & cur_first) | close_band);
bind pdaf_accumulate pdaf_activity_count #("frame_count") activity_frame_count (number_clock, execute & cur_first);
bind pdaf_accumulate pdaf_activity_count #("closed_wait") activity_closed_wait (clk, close_band | present);
bind pdaf_accumulate pdaf_activity_count #("band_ready") activity_band_ready (clk, present | band_taken);
bind pdaf_accumulate pdaf_activity_count #("closed_end") activity_closed_end (band_clock, close_band);
bind pdaf_accumulate pdaf_activity_count #("band_bank") activity_band_bank (band_clock, present);
bind pdaf_accumulate pdaf_activity_count #("closed_rows") activity_closed_rows (rows_clock, close_band);
bind pdaf_accumulate pdaf_activity_count #("band_rows") activity_band_rows (rows_clock, present);
bind pdaf_accumulate pdaf_activity_count #("band_frame_end") activity_band_frame_end (rows_clock, present);
bind pdaf_accumulate pdaf_activity_count #("closed_number") activity_closed_number (number_clock, close_band);
bind pdaf_accumulate pdaf_activity_count #("closed_frame") activity_closed_frame (number_clock, close_band);
bind pdaf_accumulate pdaf_activity_count #("band_number") activity_band_number (number_clock, present);
bind pdaf_accumulate pdaf_activity_count #("band_frame") activity_band_frame (number_clock, present);
bind pdaf_accumulate pdaf_activity_count #("corr_busy") activity_corr_busy (clk, band_taken | band_free);
bind pdaf_accumulate pdaf_activity_count #("corr_bank") activity_corr_bank (clk, band_taken);
bind pdaf_accumulate pdaf_activity_count #("free_tail") activity_free_tail (clk, 1'b1);
bind pdaf_accumulate pdaf_activity_count #("row_start") activity_row_start (clk, 1'b1);
bind pdaf_accumulate pdaf_activity_count #("row_active") activity_row_active (clk, start | row_done);
bind pdaf_accumulate pdaf_activity_count #("add_a") activity_add_a (clk, start);
bind pdaf_accumulate pdaf_activity_count #("add_b") activity_add_b (clk, start);
bind pdaf_accumulate pdaf_activity_count #("add_a_left") activity_add_a_left (clk, start);
bind pdaf_accumulate pdaf_activity_count #("add_b_left") activity_add_b_left (clk, start);
bind pdaf_accumulate pdaf_activity_count #("add_a_right") activity_add_a_right (clk, start);
bind pdaf_accumulate pdaf_activity_count #("add_b_right") activity_add_b_right (clk, start);
bind pdaf_accumulate pdaf_activity_count #("row_last") activity_row_last (clk, start);
bind pdaf_accumulate pdaf_activity_count #("core_busy") activity_core_busy (clk, take_row | row_done);
bind pdaf_accumulate pdaf_activity_count #("cycle_count") activity_cycle_count (count_clock, take_row | core_busy);
bind pdaf_accumulate pdaf_activity_count #("row_cycles") activity_row_cycles (count_clock, row_done);
bind pdaf_accumulate pdaf_activity_count #("rows_accepted") activity_rows_accepted (count_clock, row_done);
bind pdaf_accumulate pdaf_activity_count #("read_odd") activity_read_odd (clk, 1'b1);
bind pdaf_accumulate pdaf_activity_count #("write_even") activity_write_even (clk, 1'b1);
bind pdaf_accumulate pdaf_activity_count #("write_odd") activity_write_odd (clk, 1'b1);
bind pdaf_accumulate pdaf_activity_count #("held_index") activity_held_index (clk_left, comp_valid);
bind pdaf_accumulate pdaf_activity_count #("held_left") activity_held_left (clk_left, comp_valid);
bind pdaf_accumulate pdaf_activity_count #("held_right") activity_held_right (clk_right, comp_valid);
bind pdaf_accumulate pdaf_activity_count #("rdata_l_a") activity_rdata_l_a (clk_left_a, 1'b1);
bind pdaf_accumulate pdaf_activity_count #("rdata_l_b") activity_rdata_l_b (clk_left_b, 1'b1);
bind pdaf_accumulate pdaf_activity_count #("rdata_r_a") activity_rdata_r_a (clk_right_a, 1'b1);
bind pdaf_accumulate pdaf_activity_count #("rdata_r_b") activity_rdata_r_b (clk_right_b, 1'b1);
bind pdaf_accumulate pdaf_activity_count #("acc_l_a_men") activity_acc_l_a_men (clk, 1'b1);
bind pdaf_accumulate pdaf_activity_count #("acc_l_a_wen") activity_acc_l_a_wen (clk, 1'b1);
bind pdaf_accumulate pdaf_activity_count #("acc_l_a_ren") activity_acc_l_a_ren (clk, 1'b1);
bind pdaf_accumulate pdaf_activity_count #("acc_r_a_men") activity_acc_r_a_men (clk, 1'b1);
bind pdaf_accumulate pdaf_activity_count #("acc_r_a_wen") activity_acc_r_a_wen (clk, 1'b1);
bind pdaf_accumulate pdaf_activity_count #("acc_r_a_ren") activity_acc_r_a_ren (clk, 1'b1);
bind pdaf_accumulate pdaf_activity_count #("acc_l_b_men") activity_acc_l_b_men (clk, 1'b1);
bind pdaf_accumulate pdaf_activity_count #("acc_l_b_wen") activity_acc_l_b_wen (clk, 1'b1);
bind pdaf_accumulate pdaf_activity_count #("acc_l_b_ren") activity_acc_l_b_ren (clk, 1'b1);
bind pdaf_accumulate pdaf_activity_count #("acc_r_b_men") activity_acc_r_b_men (clk, 1'b1);
bind pdaf_accumulate pdaf_activity_count #("acc_r_b_wen") activity_acc_r_b_wen (clk, 1'b1);
bind pdaf_accumulate pdaf_activity_count #("acc_r_b_ren") activity_acc_r_b_ren (clk, 1'b1);

// correlation
bind pdaf_correlate pdaf_activity_count #("busy") activity_busy (clk, band_start | band_done);
bind pdaf_correlate pdaf_activity_count #("band_taken") activity_band_taken (clk, 1'b1);
bind pdaf_correlate pdaf_activity_count #("curves_header") activity_curves_header (curve_clock, band_start);
bind pdaf_correlate pdaf_activity_count #("curves_ready") activity_curves_ready (clk, band_done | curves_taken);
bind pdaf_correlate pdaf_activity_count #("band_timer") activity_band_timer (sequence_clock, band_start | busy);
bind pdaf_correlate pdaf_activity_count #("band_cycles") activity_band_cycles (sequence_clock, band_done);
bind pdaf_correlate pdaf_activity_count #("bands_done") activity_bands_done (sequence_clock, band_done);
bind pdaf_correlate pdaf_activity_count #("issuing") activity_issuing (sequence_clock, band_start | (issuing & run_end & final_run));
bind pdaf_correlate pdaf_activity_count #("run") activity_run (sequence_clock, band_start | (issuing & run_end & ~final_run));
bind pdaf_correlate pdaf_activity_count #("cycle") activity_cycle (sequence_clock, band_start | (issuing & ~(run_end & final_run)));
bind pdaf_correlate pdaf_activity_count #("right_bin") activity_right_bin (sequence_clock, band_start | (issuing & ~(run_end & final_run)));
bind pdaf_correlate pdaf_activity_count #("left_bin") activity_left_bin (sequence_clock, band_start | (issuing & ~(run_end & final_run)));
bind pdaf_correlate pdaf_activity_count #("read_pipe") activity_read_pipe (clk, 1'b1);
bind pdaf_correlate pdaf_activity_count #("last_read_pipe") activity_last_read_pipe (clk, 1'b1);
bind pdaf_correlate pdaf_activity_count #("right_high_pipe") activity_right_high_pipe (clk, 1'b1);
bind pdaf_correlate pdaf_activity_count #("left_high_pipe") activity_left_high_pipe (clk, 1'b1);
bind pdaf_correlate pdaf_activity_count #("first_pipe") activity_first_pipe (clk, 1'b1);
bind pdaf_correlate pdaf_activity_count #("last_pipe") activity_last_pipe (clk, 1'b1);
bind pdaf_correlate pdaf_activity_count #("band_free") activity_band_free (clk, 1'b1);
bind pdaf_correlate pdaf_activity_count #("corr_rd_addr_l") activity_corr_rd_addr_l (sequence_clock, read_now);
bind pdaf_correlate pdaf_activity_count #("corr_rd_addr_r") activity_corr_rd_addr_r (sequence_clock, read_now);
bind pdaf_correlate pdaf_activity_count #("left_word") activity_left_word (sequence_clock, read_pipe[3]);
bind pdaf_correlate pdaf_activity_count #("right_word") activity_right_word (right_clock, read_pipe[3]);
bind pdaf_correlate pdaf_activity_count #("left_high_hold") activity_left_high_hold (sequence_clock, 1'b1);
bind pdaf_correlate pdaf_activity_count #("emit_value") activity_emit_value (clk, 1'b1);
bind pdaf_correlate pdaf_activity_count #("emit_minimum") activity_emit_minimum (clk, 1'b1);
bind pdaf_correlate pdaf_activity_count #("emit_shift") activity_emit_shift (clk, 1'b1);
bind pdaf_correlate pdaf_activity_count #("lane_count") activity_lane_count (clk, emit_value);
bind pdaf_correlate pdaf_activity_count #("drain_pass") activity_drain_pass (clk, band_start | (drain_end & (PASSES > 1)));
bind pdaf_correlate pdaf_activity_count #("curve_index") activity_curve_index (curve_clock, band_start | emit_value);
bind pdaf_correlate pdaf_activity_count #("minimum_value") activity_minimum_value (curve_clock, ~band_start & emit_value & ((curve_index == 5'd0) | (head < minimum_value)));
bind pdaf_correlate pdaf_activity_count #("minimum_shift") activity_minimum_shift (curve_clock, ~band_start & emit_value & ((curve_index == 5'd0) | (head < minimum_value)));
bind pdaf_correlate pdaf_activity_count #("cw_en") activity_cw_en (clk, 1'b1);
bind pdaf_correlate pdaf_activity_count #("cw_addr") activity_cw_addr (curve_clock, band_start | cw_en);
bind pdaf_correlate pdaf_activity_count #("cw_data") activity_cw_data (curve_clock, emit_value | emit_minimum | emit_shift);

// correlator lanes
bind pdaf_lane pdaf_activity_count #("tap") activity_tap (clk, 1'b1);
bind pdaf_lane pdaf_activity_count #("difference") activity_difference (clk, 1'b1);
bind pdaf_lane pdaf_activity_count #("first") activity_first (clk, 1'b1);
bind pdaf_lane pdaf_activity_count #("low") activity_low (clk, 1'b1);
bind pdaf_lane pdaf_activity_count #("carry") activity_carry (clk, 1'b1);
bind pdaf_lane pdaf_activity_count #("high") activity_high (clk, 1'b1);
bind pdaf_lane pdaf_activity_count #("snapshot") activity_snapshot (clk, capture | shift);

// curve stream
// One item per FIFO entry: each loads only when the write pointer is on it.
bind pdaf_stream pdaf_activity_count #("cm_men") activity_cm_men (clk, 1'b1);
bind pdaf_stream pdaf_activity_count #("cm_ren") activity_cm_ren (clk, 1'b1);
bind pdaf_stream pdaf_activity_count #("curves_taken") activity_curves_taken (clk, 1'b1);
bind pdaf_stream pdaf_activity_count #("reading") activity_reading (clk, band_start | read_final);
bind pdaf_stream pdaf_activity_count #("read_request") activity_read_request (clk, 1'b1);
bind pdaf_stream pdaf_activity_count #("read_addr") activity_read_addr (clk, band_start | read_done);
bind pdaf_stream pdaf_activity_count #("credit") activity_credit (clk, 1'b1);
bind pdaf_stream pdaf_activity_count #("read_data") activity_read_data (word_clock, 1'b1);
bind pdaf_stream pdaf_activity_count #("fetched") activity_fetched (clk, 1'b1);
bind pdaf_stream pdaf_activity_count #("fetched_last") activity_fetched_last (clk, 1'b1);
bind pdaf_stream pdaf_activity_count #("read_valid") activity_read_valid (clk, 1'b1);
bind pdaf_stream pdaf_activity_count #("read_last") activity_read_last (clk, 1'b1);
bind pdaf_stream pdaf_activity_count #("fifo[0]") activity_fifo_0 (word_clock, read_valid & (write_pointer == 2'd0));
bind pdaf_stream pdaf_activity_count #("fifo[1]") activity_fifo_1 (word_clock, read_valid & (write_pointer == 2'd1));
bind pdaf_stream pdaf_activity_count #("fifo[2]") activity_fifo_2 (word_clock, read_valid & (write_pointer == 2'd2));
bind pdaf_stream pdaf_activity_count #("fifo[3]") activity_fifo_3 (word_clock, read_valid & (write_pointer == 2'd3));
bind pdaf_stream pdaf_activity_count #("write_pointer") activity_write_pointer (clk, 1'b1);
bind pdaf_stream pdaf_activity_count #("read_pointer") activity_read_pointer (clk, crv_ready);
bind pdaf_stream pdaf_activity_count #("fifo_count") activity_fifo_count (clk, 1'b1);
bind pdaf_stream pdaf_activity_count #("crv_valid") activity_crv_valid (clk, crv_ready | ~crv_valid);
bind pdaf_stream pdaf_activity_count #("crv_data") activity_crv_data (word_clock, (crv_ready | ~crv_valid) & next_valid);
bind pdaf_stream pdaf_activity_count #("crv_last") activity_crv_last (word_clock, (crv_ready | ~crv_valid) & next_valid);

`default_nettype wire

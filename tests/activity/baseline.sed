# binds.sv for the baseline RTL (commit 96c1c77), whose banks run on the free clock
s/\b\(word\|curve\|sequence\|right\|band\|number\|rows\|count\|read\|config\)_clock\b/clk/g
/^bind pdaf_regs/ s/\bread_done\b/((state == RELEASE) \& handshake_ack)/g
s/\bgain_advance\b/((state == FINISH) \& use_gain \& ~handshake_ack)/g
s/\bgain_load\b/((state == REQUEST) \& settled \& ~handshake_ack \& use_gain)/g
s/(clk, men)/(clk, cs)/
s/(clk, wen)/(clk, cs \& we)/
/"\(rb_rd_en\|gt_men\|gt_wen\|right_phase\|acc_[lr]_[ab]_[mwr]en\|cm_men\|cm_ren\)") activity_/ {
  /^bind pdaf_input/ !d
}
s/(clk, gt_wen | ~gain_req_sync)/(clk, gain_write | ~gain_req_sync)/

// We read one left and one right bin per cycle from the accumulator bank and give every lane
// the same left bin, while each lane takes the right bin of its shift from a delay line that
// is read ahead of the left bins and clamped at the row's ends. At each window's end the lane sums move to their
// snapshots, which shift out one per cycle into the curve memory as the window minimum is
// tracked. With 16 lanes every window runs in two passes, one for each half of the shifts.
module pdaf_correlate #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,

  input  logic        band_ready,
  // The accumulator applies the bank select to our reads, and bits [63:48] of a word are zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        band_bank,
  input  logic [7:0]  band_rows,
  input  logic [7:0]  band_number,
  input  logic [7:0]  band_frame,
  input  logic        band_frame_end,
  output logic        band_taken,
  output logic        band_taken_next,
  output logic        band_free,
  output logic        corr_rd_en_next,
  output logic [8:0]  corr_rd_addr_l,
  output logic [8:0]  corr_rd_addr_r,
  input  logic [63:0] corr_rd_data_l,
  input  logic [63:0] corr_rd_data_r,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        cw_en,
  output logic        cw_en_next,
  output logic [8:0]  cw_addr,
  output logic [31:0] cw_data,
  output logic        curves_ready,
  output logic [31:0] curves_header,
  input  logic        curves_taken,
  input  logic        stream_idle,
  output logic [15:0] bands_done,
  output logic [15:0] band_cycles
);

  localparam int GROUPS = LANES / 8;
  localparam int PASSES = 32 / LANES;
  localparam int RUNS = (PASSES == 1) ? 1 : 8 * PASSES;
  localparam int RUN_BINS = (PASSES == 1) ? 1024 : 128;
  localparam int RUN_CYCLES = RUN_BINS + LANES;
  localparam int LANE_BITS = (LANES == 32) ? 5 : 4;
  localparam logic [11:0] LANE_SPAN = 12'(LANES);
  localparam logic [11:0] LEFT_LAG = 12'(LANES - 1);
  localparam logic [10:0] LAST_CYCLE = 11'(RUN_CYCLES - 1);
  localparam logic [10:0] LAST_READ_CYCLE = 11'(RUN_CYCLES - 2);
  localparam logic [3:0] LAST_RUN = 4'(RUNS - 1);
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);

  // Bins outside 0..1023 read the nearest end bin.
  function automatic logic [8:0] clamp_word(input logic [11:1] bin);
    if (bin[11]) begin
      return 9'd0;
    end else if (bin[10]) begin
      return 9'd511;
    end else begin
      return bin[9:1];
    end
  endfunction

  function automatic logic clamp_high(input logic [11:10] range, input logic odd);
    if (range[11]) begin
      return 1'b0;
    end else if (range[10]) begin
      return 1'b1;
    end else begin
      return odd;
    end
  endfunction

  logic        busy;
  logic        band_start;
  logic        band_done;
  logic [15:0] band_timer;

  logic        issuing;
  logic [3:0]  run;
  logic [10:0] cycle;
  logic [11:0] right_bin;
  logic [11:0] left_bin;
  logic [3:0]  next_run;
  logic [11:0] next_window_base;
  logic [11:0] next_right_bin;
  logic [11:0] next_left_bin;
  logic [2:0]  run_window;
  logic        run_end;
  logic        final_run;
  logic        read_now;
  logic        last_read_now;
  logic        left_valid;
  logic        window_first_now;
  logic        window_last_now;

  logic [3:1]  read_pipe;
  logic [3:1]  last_read_pipe;
  logic [4:1]  right_high_pipe;
  logic [4:1]  left_high_pipe;
  logic [4:1]  first_pipe;
  logic [7:1]  last_pipe;

  logic [47:0] left_word;
  logic [23:0] left_high_hold;
  logic [11:1] left_read_bin;
  logic [47:0] right_word;
  logic [23:0] left_selected;
  logic [23:0] right_selected;

  logic        band_active;
  logic        sequence_clock;
  logic        right_clock;
  logic        curve_clock;
  logic [GROUPS-1:0] group_clock;
  logic [23:0] group_left [GROUPS];
  logic [GROUPS-1:0] group_restart;
  logic [GROUPS-1:0] group_capture;
  logic [GROUPS-1:0] group_shift;
  logic [23:0] right_chain [LANES+1];
  logic [30:0] snapshot [LANES];

  logic        emit_value;
  logic        emit_next;
  logic        emit_minimum;
  logic        emit_shift;
  logic [LANE_BITS-1:0] lane_count;
  logic        drain_end;
  logic        drain_pass;
  logic        final_pass;
  logic [4:0]  curve_index;
  logic [30:0] head;
  logic [30:0] minimum_value;
  logic [4:0]  minimum_shift;
  logic [31:0] shift_word;

  // band control
  assign band_start = band_ready && stream_idle && !curves_ready && !busy;
  assign band_done = cw_en && (cw_addr == 9'd271);
  assign band_taken_next = band_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      band_taken <= 1'b0;
    end else begin
      band_taken <= band_start;
      if (band_start) begin
        busy <= 1'b1;
      end else if (band_done) begin
        busy <= 1'b0;
      end
    end
  end

  // Clocks of the band's sequencer, data and counters. Every register on them
  // loads only in the cycle of band_start or while busy, so each keeps its own
  // load condition and sees the same values as on the free clock. The gates
  // also open during reset, because a simulator applies an asynchronous clear
  // only on an edge, and a bench that starts in reset gives none. The registers
  // lie in three places (the sequencer and left word by the south banks, the
  // right word by the north banks, the curve writes by the curve memory), and
  // each place has a gate of its own, so no gated branch spans the die.
  assign band_active = busy | band_start | ~rst_n;

  pdaf_clock_gate u_gate_sequence (
    .clk         (clk),
    .enable      (band_active),
    .test_enable (test_se),
    .clk_gated   (sequence_clock)
  );

  pdaf_clock_gate u_gate_right (
    .clk         (clk),
    .enable      (band_active),
    .test_enable (test_se),
    .clk_gated   (right_clock)
  );

  pdaf_clock_gate u_gate_curve (
    .clk         (clk),
    .enable      (band_active),
    .test_enable (test_se),
    .clk_gated   (curve_clock)
  );

  always_ff @(posedge curve_clock or negedge rst_n) begin
    if (!rst_n) begin
      curves_header <= '0;
    end else if (band_start) begin
      curves_header <= {7'd0, band_frame_end, band_frame, band_number, band_rows};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      curves_ready <= 1'b0;
    end else if (band_done) begin
      curves_ready <= 1'b1;
    end else if (curves_taken) begin
      curves_ready <= 1'b0;
    end
  end

  // counters
  always_ff @(posedge sequence_clock or negedge rst_n) begin
    if (!rst_n) begin
      band_timer <= '0;
      band_cycles <= '0;
      bands_done <= '0;
    end else begin
      if (band_start) begin
        band_timer <= '0;
      end else if (busy) begin
        band_timer <= band_timer + 16'd1;
      end
      if (band_done) begin
        band_cycles <= band_timer;
        bands_done <= bands_done + 16'd1;
      end
    end
  end

  // read sequencer
  assign final_run = (PASSES == 1) || (run == LAST_RUN);
  assign run_end = (cycle == LAST_CYCLE);
  assign run_window = (PASSES == 1) ? 3'd0 : run[3:1];
  assign next_run = run + 4'd1;
  assign next_window_base = (PASSES == 1) ? 12'd0 : {2'd0, next_run[3:1], 7'd0};
  assign next_right_bin = next_window_base + (next_run[0] && (PASSES > 1) ? LANE_SPAN : 12'd0) - 12'd16;
  assign next_left_bin = next_window_base - LEFT_LAG;

  always_ff @(posedge sequence_clock or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      run <= '0;
      cycle <= '0;
      right_bin <= '0;
      left_bin <= '0;
    end else if (band_start) begin
      issuing <= 1'b1;
      run <= '0;
      cycle <= '0;
      right_bin <= -12'd16;
      left_bin <= -LEFT_LAG;
    end else if (issuing) begin
      if (!run_end) begin
        cycle <= cycle + 11'd1;
        right_bin <= right_bin + 12'd1;
        left_bin <= left_bin + 12'd1;
      end else if (final_run) begin
        issuing <= 1'b0;
      end else begin
        run <= next_run;
        cycle <= '0;
        right_bin <= next_right_bin;
        left_bin <= next_left_bin;
      end
    end
  end

  // stage flags
  assign read_now = issuing && !cycle[0];
  assign last_read_now = read_now && final_run && (cycle == LAST_READ_CYCLE);
  assign left_valid = issuing && !left_bin[11] && !left_bin[10] && ((PASSES == 1) || (left_bin[9:7] == run_window));
  assign window_first_now = left_valid && (left_bin[6:0] == 7'd0);
  assign window_last_now = left_valid && (left_bin[6:0] == 7'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      last_read_pipe <= '0;
      right_high_pipe <= '0;
      left_high_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
      band_free <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[2:1], read_now};
      last_read_pipe <= {last_read_pipe[2:1], last_read_now};
      right_high_pipe <= {right_high_pipe[3:1], clamp_high(right_bin[11:10], right_bin[0])};
      left_high_pipe <= {left_high_pipe[3:1], left_bin[0]};
      first_pipe <= {first_pipe[3:1], window_first_now};
      last_pipe <= {last_pipe[6:1], window_last_now};
      band_free <= last_read_pipe[3];
    end
  end

  assign corr_rd_en_next = read_now;

  // bank reads
  // The left word is read one cycle before its low bin is selected (left_bin is odd then),
  // so its high bin is selected from a held copy once the next word has arrived.
  assign left_read_bin = left_bin[11:1] + 11'd1;

  always_ff @(posedge sequence_clock or negedge rst_n) begin
    if (!rst_n) begin
      corr_rd_addr_l <= '0;
      corr_rd_addr_r <= '0;
    end else if (read_now) begin
      corr_rd_addr_l <= clamp_word(left_read_bin);
      corr_rd_addr_r <= clamp_word(right_bin[11:1]);
    end
  end

  always_ff @(posedge sequence_clock or negedge rst_n) begin
    if (!rst_n) begin
      left_word <= '0;
    end else if (read_pipe[3]) begin
      left_word <= corr_rd_data_l[47:0];
    end
  end

  always_ff @(posedge right_clock or negedge rst_n) begin
    if (!rst_n) begin
      right_word <= '0;
    end else if (read_pipe[3]) begin
      right_word <= corr_rd_data_r[47:0];
    end
  end

  // left_word changes only while busy, so the copy has caught up before the gate closes
  always_ff @(posedge sequence_clock or negedge rst_n) begin
    if (!rst_n) begin
      left_high_hold <= '0;
    end else begin
      left_high_hold <= left_word[47:24];
    end
  end

  // bin select
  assign left_selected = left_high_pipe[4] ? left_high_hold : left_word[23:0];
  assign right_selected = right_high_pipe[4] ? right_word[47:24] : right_word[23:0];
  assign right_chain[LANES] = right_selected;

  // lane groups
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    (* keep *) logic [23:0] left_copy;
    (* keep *) logic        restart;
    (* keep *) logic        capture;
    (* keep *) logic        shift;

    pdaf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (busy),
      .test_enable (test_se),
      .clk_gated   (group_clock[group])
    );

    always_ff @(posedge group_clock[group] or negedge rst_n) begin
      if (!rst_n) begin
        left_copy <= '0;
        restart <= 1'b0;
        capture <= 1'b0;
        shift <= 1'b0;
      end else begin
        left_copy <= left_selected;
        restart <= first_pipe[4];
        capture <= last_pipe[6];
        shift <= emit_next;
      end
    end

    assign group_left[group] = left_copy;
    assign group_restart[group] = restart;
    assign group_capture[group] = capture;
    assign group_shift[group] = shift;
  end

  // lanes and delay line
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [30:0] chain_in;

    assign chain_in = (lane == LANES - 1) ? 31'd0 : snapshot[(lane + 1) % LANES];

    pdaf_lane u_lane (
      .clk         (group_clock[lane / 8]),
      .rst_n       (rst_n),
      .left        (group_left[lane / 8]),
      .right       (right_chain[lane + 1]),
      .tap         (right_chain[lane]),
      .restart     (group_restart[lane / 8]),
      .capture     (group_capture[lane / 8]),
      .shift       (group_shift[lane / 8]),
      .snapshot_in (chain_in),
      .snapshot    (snapshot[lane])
    );
  end

  // drain
  assign head = snapshot[0];
  assign drain_end = emit_value && (lane_count == LAST_LANE);
  assign final_pass = (PASSES == 1) || drain_pass;
  assign emit_next = last_pipe[7] || (emit_value && !drain_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_value <= 1'b0;
      emit_minimum <= 1'b0;
      emit_shift <= 1'b0;
      lane_count <= '0;
      drain_pass <= 1'b0;
    end else begin
      emit_value <= emit_next;
      emit_minimum <= drain_end && final_pass;
      emit_shift <= emit_minimum;
      if (emit_value) begin
        lane_count <= lane_count + LANE_BITS'(1);
      end
      if (band_start) begin
        drain_pass <= 1'b0;
      end else if (drain_end && (PASSES > 1)) begin
        drain_pass <= !drain_pass;
      end
    end
  end

  // window minimum
  always_ff @(posedge curve_clock or negedge rst_n) begin
    if (!rst_n) begin
      curve_index <= '0;
      minimum_value <= '0;
      minimum_shift <= '0;
    end else if (band_start) begin
      curve_index <= '0;
    end else if (emit_value) begin
      curve_index <= curve_index + 5'd1;
      if ((curve_index == 5'd0) || (head < minimum_value)) begin
        minimum_value <= head;
        minimum_shift <= curve_index;
      end
    end
  end

  // Curve index 0 is shift -16, so the shift is the index with its top bit inverted.
  assign shift_word = {{28{!minimum_shift[4]}}, minimum_shift[3:0]};

  // curve writes
  assign cw_en_next = emit_value || emit_minimum || emit_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_en <= 1'b0;
    end else begin
      cw_en <= cw_en_next;
    end
  end

  always_ff @(posedge curve_clock or negedge rst_n) begin
    if (!rst_n) begin
      cw_addr <= '0;
      cw_data <= '0;
    end else begin
      if (band_start) begin
        cw_addr <= '0;
      end else if (cw_en) begin
        cw_addr <= cw_addr + 9'd1;
      end
      if (emit_value) begin
        cw_data <= {1'b0, head};
      end else if (emit_minimum) begin
        cw_data <= {1'b0, minimum_value};
      end else if (emit_shift) begin
        cw_data <= shift_word;
      end
    end
  end

endmodule

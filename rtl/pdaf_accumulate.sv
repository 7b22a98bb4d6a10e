// Core controller and band accumulator. We take row requests from the input
// side, keep the open band in one bank and hand closed bands to the correlator
// in turn. Each compensated word pair is added into the accumulating bank by
// read, read, write, write, while the correlator reads the other bank through
// the same macro pins. Each bank enable comes from a flop that we load with the
// enable's value for the next cycle, from the next state of what it reads.
module pdaf_accumulate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,
  input  logic        cfg_enable,
  input  logic [7:0]  cfg_band_rows,
  output logic        core_enable,
  output logic        core_busy,
  input  logic        row_req,
  input  logic        row_req_data,
  input  logic        row_req_first,
  input  logic        row_req_last,
  output logic        row_ack,
  output logic        row_start,
  output logic        row_start_next,
  input  logic        row_release,
  input  logic        comp_valid,
  input  logic        comp_valid_next,
  input  logic [8:0]  comp_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  comp_index_next,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] comp_left,
  input  logic [31:0] comp_right,
  (* keep *) output logic acc_l_a_men,
  (* keep *) output logic acc_l_a_wen,
  (* keep *) output logic acc_l_a_ren,
  output logic [8:0]  acc_l_a_addr,
  output logic [63:0] acc_l_a_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] acc_l_a_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  (* keep *) output logic acc_l_b_men,
  (* keep *) output logic acc_l_b_wen,
  (* keep *) output logic acc_l_b_ren,
  output logic [8:0]  acc_l_b_addr,
  output logic [63:0] acc_l_b_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] acc_l_b_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  (* keep *) output logic acc_r_a_men,
  (* keep *) output logic acc_r_a_wen,
  (* keep *) output logic acc_r_a_ren,
  output logic [8:0]  acc_r_a_addr,
  output logic [63:0] acc_r_a_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] acc_r_a_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  (* keep *) output logic acc_r_b_men,
  (* keep *) output logic acc_r_b_wen,
  (* keep *) output logic acc_r_b_ren,
  output logic [8:0]  acc_r_b_addr,
  output logic [63:0] acc_r_b_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] acc_r_b_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        band_ready,
  output logic        band_bank,
  output logic [7:0]  band_rows,
  output logic [7:0]  band_number,
  output logic [7:0]  band_frame,
  output logic        band_frame_end,
  input  logic        band_taken,
  input  logic        band_taken_next,
  input  logic        band_free,
  input  logic        corr_rd_en_next,
  input  logic [8:0]  corr_rd_addr_l,
  input  logic [8:0]  corr_rd_addr_r,
  output logic [63:0] corr_rd_data_l,
  output logic [63:0] corr_rd_data_r,
  output logic [15:0] rows_accepted,
  output logic [15:0] row_cycles
);

  // request sequencing
  logic        req_sync;
  logic        req_pending;
  logic        held_data;
  logic        held_first;
  logic        held_last;
  logic        released;
  logic        synced;
  logic [1:0]  settle;
  logic        settled;
  logic        take;
  logic        keep;
  logic        take_row;
  logic        cur_valid;
  logic        cur_data;
  logic        cur_first;
  logic        cur_last;
  logic        execute;
  logic        start;

  // band state
  logic        enable_sync;
  logic        enable_rise;
  logic [7:0]  rows_limit;
  logic        band_open;
  logic        acc_bank;
  logic [7:0]  open_rows;
  logic [7:0]  band_count;
  logic [7:0]  frame_count;
  logic        new_band;
  logic        target_bank;
  logic        target_free;
  logic        close_early;
  logic        close_late;
  logic        close_band;
  logic        close_end;
  logic        closed_wait;
  logic [7:0]  closed_rows;
  logic [7:0]  closed_number;
  logic [7:0]  closed_frame;
  logic        closed_end;
  logic        present;
  logic        corr_busy;
  logic        corr_bank;
  logic        free_tail;
  logic        band_clock;
  logic        rows_clock;
  logic        number_clock;
  logic        count_clock;

  // row in progress
  logic        row_active;
  logic        add_a;
  logic        add_b;
  (* keep *) logic add_a_left;
  (* keep *) logic add_b_left;
  (* keep *) logic add_a_right;
  (* keep *) logic add_b_right;
  logic        row_last;
  logic        row_done;
  logic [15:0] cycle_count;

  // accumulation pipeline
  logic        clk_left_a;
  logic        clk_left_b;
  logic        clk_left;
  logic        clk_right_a;
  logic        clk_right_b;
  logic        clk_right;
  logic        pipe_enable;
  logic        read_even;
  logic        read_odd;
  logic        write_even;
  logic        write_odd;
  logic [8:0]  pattern_addr;
  logic [8:0]  held_index;
  logic [31:0] held_left;
  logic [31:0] held_right;
  logic [47:0] rdata_l_a;
  logic [47:0] rdata_l_b;
  logic [47:0] rdata_r_a;
  logic [47:0] rdata_r_b;
  logic [47:0] base_l;
  logic [47:0] base_r;
  logic [47:0] sum_l;
  logic [47:0] sum_r;
  logic        select_a;
  logic        select_b;

  // bank controls in the next cycle
  logic        row_active_next;
  logic        acc_bank_next;
  logic        add_a_next;
  logic        add_b_next;
  logic        band_bank_next;
  logic        corr_bank_next;
  logic        corr_read_bank_next;
  logic        read_even_next;
  logic        pattern_read_next;
  logic        pattern_write_next;
  logic        pattern_cs_next;
  logic        select_a_next;
  logic        select_b_next;
  logic        corr_a_next;
  logic        corr_b_next;
  logic        bank_a_cs_next;
  logic        bank_a_we_next;
  logic        bank_b_cs_next;
  logic        bank_b_we_next;

  // enable and configuration copy
  pdaf_sync u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_enable),
    .q     (enable_sync)
  );

  // The rise waits for a row already taken, so that row ends with the band
  // state and band length it was taken with.
  assign enable_rise = enable_sync & ~core_enable & ~core_busy & ~req_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_enable <= 1'b0;
    end else if (!enable_sync) begin
      core_enable <= 1'b0;
    end else if (enable_rise) begin
      core_enable <= 1'b1;
    end
  end

  always_ff @(posedge band_clock or negedge rst_n) begin
    if (!rst_n) begin
      rows_limit <= 8'd0;
    end else if (enable_rise) begin
      rows_limit <= cfg_band_rows | {7'd0, cfg_band_rows == 8'd0};
    end
  end

  // row request crossing
  pdaf_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (row_req),
    .q     (req_sync)
  );

  // After our reset the enable and request synchronisers fill together, and
  // either can resolve a cycle late. We take no request until three edges have
  // passed, nor while an enable rise is pending, so that a request pending
  // through the reset meets the enable that it was sent under.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      settle <= 2'd0;
    else if (!settled)
      settle <= settle + 2'd1;
  end

  assign settled = &settle;
  assign take = req_sync & ~row_ack & ~req_pending & settled & ~(enable_sync & ~core_enable);
  assign keep = take & core_enable & (synced | row_req_first);
  assign take_row = keep & row_req_data;

  // The flags are qualified by the synchronised request, so they are used
  // directly in the cycle of the take and held after it.
  assign cur_valid = keep | req_pending;
  assign cur_data = req_pending ? held_data : row_req_data;
  assign cur_first = req_pending ? held_first : row_req_first;
  assign cur_last = req_pending ? held_last : row_req_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_ack <= 1'b0;
      released <= 1'b0;
      req_pending <= 1'b0;
      held_data <= 1'b0;
      held_first <= 1'b0;
      held_last <= 1'b0;
    end else begin
      if (take) begin
        row_ack <= 1'b1;
      end else if (!req_sync && released) begin
        row_ack <= 1'b0;
      end

      if (take) begin
        released <= ~take_row;
      end else if (row_release) begin
        released <= 1'b1;
      end

      req_pending <= cur_valid & ~execute;

      if (take) begin
        held_data <= row_req_data;
        held_first <= row_req_first;
        held_last <= row_req_last;
      end
    end
  end

  // execution of a request
  assign new_band = ~band_open | cur_first;
  assign target_bank = acc_bank ^ band_open;
  assign target_free = ~(band_ready & (band_bank == target_bank)) & ~(corr_busy & (corr_bank == target_bank));
  assign execute = cur_valid & ~row_active & (~cur_data | ~new_band | target_free);
  assign start = execute & cur_data;
  assign row_start_next = start;

  // closing rules
  assign row_done = write_odd & (held_index == 9'd511);
  assign close_early = execute & band_open & (cur_first | ~cur_data);
  assign close_late = row_done & ((open_rows == rows_limit) | row_last);
  assign close_band = close_early | close_late;
  assign close_end = close_late ? row_last : ~cur_first;

  // Clocks of the band's counts and of the closed and presented band records,
  // one for each place where they lie (by the core controller, by the band
  // handoff, and by the correlator's header). Each register loads on one of its
  // gate's events and keeps its own load condition. The gates also open during
  // reset, so that a simulator applies the clear on an edge.
  pdaf_clock_gate u_gate_band (
    .clk         (clk),
    .enable      (enable_rise | execute | close_band | present | ~rst_n),
    .test_enable (test_se),
    .clk_gated   (band_clock)
  );

  pdaf_clock_gate u_gate_rows (
    .clk         (clk),
    .enable      (close_band | present | ~rst_n),
    .test_enable (test_se),
    .clk_gated   (rows_clock)
  );

  pdaf_clock_gate u_gate_number (
    .clk         (clk),
    .enable      (execute | close_band | present | ~rst_n),
    .test_enable (test_se),
    .clk_gated   (number_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      band_open <= 1'b0;
      acc_bank <= 1'b0;
    end else begin
      if (enable_rise) begin
        synced <= 1'b0;
      end else if (execute) begin
        synced <= 1'b1;
      end

      if (enable_rise) begin
        band_open <= 1'b0;
      end else if (start) begin
        band_open <= 1'b1;
      end else if (close_band) begin
        band_open <= 1'b0;
      end

      if (close_band) begin
        acc_bank <= ~acc_bank;
      end
    end
  end

  always_ff @(posedge band_clock or negedge rst_n) begin
    if (!rst_n) begin
      open_rows <= 8'd0;
    end else if (start) begin
      open_rows <= new_band ? 8'd1 : open_rows + 8'd1;
    end
  end

  always_ff @(posedge number_clock or negedge rst_n) begin
    if (!rst_n) begin
      band_count <= 8'd0;
      frame_count <= 8'd0;
    end else begin
      if (execute && cur_first) begin
        band_count <= 8'd0;
      end else if (close_band) begin
        band_count <= band_count + 8'd1;
      end

      if (execute && cur_first) begin
        frame_count <= synced ? frame_count + 8'd1 : 8'd0;
      end
    end
  end

  // closed band and handoff
  assign present = closed_wait & ~band_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_wait <= 1'b0;
      band_ready <= 1'b0;
    end else begin
      if (close_band) begin
        closed_wait <= 1'b1;
      end else if (present) begin
        closed_wait <= 1'b0;
      end

      if (present) begin
        band_ready <= 1'b1;
      end else if (band_taken) begin
        band_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge band_clock or negedge rst_n) begin
    if (!rst_n) begin
      closed_end <= 1'b0;
      band_bank <= 1'b0;
    end else begin
      if (close_band) begin
        closed_end <= close_end;
      end
      if (present) begin
        band_bank <= ~acc_bank;
      end
    end
  end

  always_ff @(posedge rows_clock or negedge rst_n) begin
    if (!rst_n) begin
      closed_rows <= 8'd0;
      band_rows <= 8'd0;
      band_frame_end <= 1'b0;
    end else begin
      if (close_band) begin
        closed_rows <= open_rows;
      end
      if (present) begin
        band_rows <= closed_rows;
        band_frame_end <= closed_end;
      end
    end
  end

  always_ff @(posedge number_clock or negedge rst_n) begin
    if (!rst_n) begin
      closed_number <= 8'd0;
      closed_frame <= 8'd0;
      band_number <= 8'd0;
      band_frame <= 8'd0;
    end else begin
      if (close_band) begin
        closed_number <= band_count;
        closed_frame <= frame_count;
      end
      if (present) begin
        band_number <= closed_number;
        band_frame <= closed_frame;
      end
    end
  end

  // bank held by the correlator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_busy <= 1'b0;
      corr_bank <= 1'b0;
      free_tail <= 1'b0;
    end else begin
      if (band_taken) begin
        corr_busy <= 1'b1;
        corr_bank <= band_bank;
      end else if (band_free) begin
        corr_busy <= 1'b0;
      end
      free_tail <= band_free;
    end
  end

  // row in progress and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_start <= 1'b0;
      row_active <= 1'b0;
      add_a <= 1'b0;
      add_b <= 1'b0;
      add_a_left <= 1'b0;
      add_b_left <= 1'b0;
      add_a_right <= 1'b0;
      add_b_right <= 1'b0;
      row_last <= 1'b0;
      core_busy <= 1'b0;
    end else begin
      row_start <= start;

      if (start) begin
        row_active <= 1'b1;
        add_a <= ~new_band & ~acc_bank;
        add_b <= ~new_band & acc_bank;
        add_a_left <= ~new_band & ~acc_bank;
        add_b_left <= ~new_band & acc_bank;
        add_a_right <= ~new_band & ~acc_bank;
        add_b_right <= ~new_band & acc_bank;
        row_last <= cur_last;
      end else if (row_done) begin
        row_active <= 1'b0;
      end

      if (take_row) begin
        core_busy <= 1'b1;
      end else if (row_done) begin
        core_busy <= 1'b0;
      end
    end
  end

  // Clock of the row counters. A row taken while another is active runs after
  // the first row's end has cleared core_busy, so its end opens the gate too, as
  // does reset.
  pdaf_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (take_row | core_busy | row_done | ~rst_n),
    .test_enable (test_se),
    .clk_gated   (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
      row_cycles <= 16'd0;
      rows_accepted <= 16'd0;
    end else begin
      if (take_row) begin
        cycle_count <= 16'd1;
      end else if (core_busy) begin
        cycle_count <= cycle_count + 16'd1;
      end

      if (row_done) begin
        row_cycles <= cycle_count;
        rows_accepted <= rows_accepted + 16'd1;
      end
    end
  end

  // Pipeline clocks, also open while the correlator reads a bank. The banks sit
  // in two strips 1,100 um apart, so each bank's read registers and each side's
  // word registers get a gate of their own, which keeps every gated branch of the
  // clock tree beside its macro.
  assign pipe_enable = row_active | corr_busy | free_tail;

  pdaf_clock_gate u_gate_left_a (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_se),
    .clk_gated   (clk_left_a)
  );

  pdaf_clock_gate u_gate_left_b (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_se),
    .clk_gated   (clk_left_b)
  );

  // The word registers load when a compensated word arrives. They keep their load
  // condition, since test_se opens every gate and the logic must still step
  // exactly once a pulse in shift.
  pdaf_clock_gate u_gate_left (
    .clk         (clk),
    .enable      (comp_valid),
    .test_enable (test_se),
    .clk_gated   (clk_left)
  );

  pdaf_clock_gate u_gate_right_a (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_se),
    .clk_gated   (clk_right_a)
  );

  pdaf_clock_gate u_gate_right_b (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_se),
    .clk_gated   (clk_right_b)
  );

  pdaf_clock_gate u_gate_right (
    .clk         (clk),
    .enable      (comp_valid),
    .test_enable (test_se),
    .clk_gated   (clk_right)
  );

  // read, read, write, write per word pair
  assign read_even = comp_valid & ~comp_index[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_odd <= 1'b0;
      write_even <= 1'b0;
      write_odd <= 1'b0;
    end else begin
      read_odd <= read_even;
      write_even <= read_odd;
      write_odd <= write_even;
    end
  end

  // compensated word and its index
  always_ff @(posedge clk_left or negedge rst_n) begin
    if (!rst_n) begin
      held_index <= 9'd0;
      held_left <= 32'd0;
    end else if (comp_valid) begin
      held_index <= comp_index;
      held_left <= comp_left;
    end
  end

  always_ff @(posedge clk_right or negedge rst_n) begin
    if (!rst_n) begin
      held_right <= 32'd0;
    end else if (comp_valid) begin
      held_right <= comp_right;
    end
  end

  // read data registered at the macro pins
  always_ff @(posedge clk_left_a or negedge rst_n) begin
    if (!rst_n) begin
      rdata_l_a <= 48'd0;
    end else begin
      rdata_l_a <= acc_l_a_rdata[47:0];
    end
  end

  always_ff @(posedge clk_left_b or negedge rst_n) begin
    if (!rst_n) begin
      rdata_l_b <= 48'd0;
    end else begin
      rdata_l_b <= acc_l_b_rdata[47:0];
    end
  end

  always_ff @(posedge clk_right_a or negedge rst_n) begin
    if (!rst_n) begin
      rdata_r_a <= 48'd0;
    end else begin
      rdata_r_a <= acc_r_a_rdata[47:0];
    end
  end

  always_ff @(posedge clk_right_b or negedge rst_n) begin
    if (!rst_n) begin
      rdata_r_b <= 48'd0;
    end else begin
      rdata_r_b <= acc_r_b_rdata[47:0];
    end
  end

  // Sums, the first row of a band adds to zero. Each strip selects its read data
  // with its own copy of the bank flags, so no flag has to reach both strips.
  assign base_l = ({48{add_a_left}} & rdata_l_a) | ({48{add_b_left}} & rdata_l_b);
  assign base_r = ({48{add_a_right}} & rdata_r_a) | ({48{add_b_right}} & rdata_r_b);
  assign sum_l = {base_l[47:24] + {8'd0, held_left[31:16]}, base_l[23:0] + {8'd0, held_left[15:0]}};
  assign sum_r = {base_r[47:24] + {8'd0, held_right[31:16]}, base_r[23:0] + {8'd0, held_right[15:0]}};

  // pattern pins
  assign pattern_addr = read_even ? comp_index : {held_index[8:1], held_index[0] | read_odd};

  // bank pins
  assign select_a = row_active & ~acc_bank;
  assign select_b = row_active & acc_bank;

  assign acc_l_a_addr = select_a ? pattern_addr : corr_rd_addr_l;
  assign acc_l_a_wdata = {16'd0, sum_l};
  assign acc_r_a_addr = select_a ? pattern_addr : corr_rd_addr_r;
  assign acc_r_a_wdata = {16'd0, sum_r};
  assign acc_l_b_addr = select_b ? pattern_addr : corr_rd_addr_l;
  assign acc_l_b_wdata = {16'd0, sum_l};
  assign acc_r_b_addr = select_b ? pattern_addr : corr_rd_addr_r;
  assign acc_r_b_wdata = {16'd0, sum_r};

  // next state of the registers behind the bank enables
  assign row_active_next = start | (row_active & ~row_done);
  assign acc_bank_next = acc_bank ^ close_band;
  assign add_a_next = start ? ~new_band & ~acc_bank : add_a;
  assign add_b_next = start ? ~new_band & acc_bank : add_b;
  assign band_bank_next = present ? ~acc_bank : band_bank;
  assign corr_bank_next = band_taken ? band_bank : corr_bank;
  assign corr_read_bank_next = band_taken_next ? band_bank_next : corr_bank_next;
  assign read_even_next = comp_valid_next & ~comp_index_next[0];

  // bank pins in the next cycle
  assign pattern_read_next = (read_even_next | read_even) & (add_a_next | add_b_next);
  assign pattern_write_next = read_odd | write_even;
  assign pattern_cs_next = pattern_read_next | pattern_write_next;
  assign select_a_next = row_active_next & ~acc_bank_next;
  assign select_b_next = row_active_next & acc_bank_next;
  assign corr_a_next = corr_rd_en_next & ~corr_read_bank_next;
  assign corr_b_next = corr_rd_en_next & corr_read_bank_next;

  assign bank_a_cs_next = select_a_next ? pattern_cs_next : corr_a_next;
  assign bank_a_we_next = select_a_next & pattern_write_next;
  assign bank_b_cs_next = select_b_next ? pattern_cs_next : corr_b_next;
  assign bank_b_we_next = select_b_next & pattern_write_next;

  // Bank enable flops, one set at each macro. The strips lie 1,100 um apart,
  // so the left and right copies are kept apart too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_l_a_men <= 1'b0;
      acc_l_a_wen <= 1'b0;
      acc_l_a_ren <= 1'b0;
      acc_r_a_men <= 1'b0;
      acc_r_a_wen <= 1'b0;
      acc_r_a_ren <= 1'b0;
      acc_l_b_men <= 1'b0;
      acc_l_b_wen <= 1'b0;
      acc_l_b_ren <= 1'b0;
      acc_r_b_men <= 1'b0;
      acc_r_b_wen <= 1'b0;
      acc_r_b_ren <= 1'b0;
    end else begin
      acc_l_a_men <= bank_a_cs_next;
      acc_l_a_wen <= bank_a_we_next;
      acc_l_a_ren <= bank_a_cs_next & ~bank_a_we_next;
      acc_r_a_men <= bank_a_cs_next;
      acc_r_a_wen <= bank_a_we_next;
      acc_r_a_ren <= bank_a_cs_next & ~bank_a_we_next;
      acc_l_b_men <= bank_b_cs_next;
      acc_l_b_wen <= bank_b_we_next;
      acc_l_b_ren <= bank_b_cs_next & ~bank_b_we_next;
      acc_r_b_men <= bank_b_cs_next;
      acc_r_b_wen <= bank_b_we_next;
      acc_r_b_ren <= bank_b_cs_next & ~bank_b_we_next;
    end
  end

  // correlator read data
  assign corr_rd_data_l = {16'd0, corr_bank ? rdata_l_b : rdata_l_a};
  assign corr_rd_data_r = {16'd0, corr_bank ? rdata_r_b : rdata_r_a};

endmodule

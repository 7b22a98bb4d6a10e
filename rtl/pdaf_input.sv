// Pixel input on clk_rd. We register the port, find rows by pix_valid and
// pix_tag, and write each accepted PD row into the row buffers as black-level
// corrected bins, two to a word. A row with exactly 1,024 beats is then passed
// to the core by a four-phase row request, and a close request stands in for a
// frame's last row when that row is lost or after our own reset.
module pdaf_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic [1:0]  pix_tag,
  input  logic [47:0] pix_data,
  input  logic        cfg_enable,
  input  logic [11:0] cfg_frame_rows,
  input  logic [11:0] cfg_black_level,
  output logic        rb_wr_en,
  output logic [8:0]  rb_wr_addr,
  output logic [31:0] rb_wr_data_l,
  output logic [31:0] rb_wr_data_r,
  output logic        row_req,
  output logic        row_req_data,
  output logic        row_req_first,
  output logic        row_req_last,
  input  logic        row_ack,
  output logic [15:0] rows_dropped,
  output logic [15:0] rows_discarded
);

  localparam logic [10:0] ROW_BEATS = 11'd1024;
  localparam logic [10:0] BEAT_LIMIT = 11'd1025;
  localparam logic [1:0] TAG_FRAME_START = 2'b11;

  // port registers
  logic        valid_q;
  logic [1:0]  tag_q;
  logic [47:0] data_q;

  // row detection
  logic        prev_valid;
  logic [1:0]  prev_tag;
  logic        row_first;
  logic        row_end;
  logic [10:0] beat_count;
  logic [10:0] beat_index;

  // enable and configuration
  logic        enable_sync;
  logic        enable_seen;
  logic        restart_wait;
  logic        restart;
  logic [11:0] frame_rows;
  logic [11:0] black_level;

  // row decisions
  logic        pd_first;
  logic        start_first;
  logic        waiting;
  logic        waiting_now;
  logic        skip_row;
  logic        frame_row;
  logic [11:0] frame_count;
  logic        frame_done;
  logic [11:0] count_next;
  logic        done_now;
  logic        last_now;
  logic        channel_busy;
  logic        drop_row;
  logic        write_row;
  logic        writing;
  logic        writing_busy;
  logic        row_last;
  logic        row_complete;
  logic        request_row;
  logic        discard_row;
  logic        sticky;
  logic        close_pending;

  // handshake
  logic        ack_sync;
  logic [1:0]  settle;
  logic        settled;
  logic        channel_idle;

  // bins
  logic [11:0] lane [4];
  logic [11:0] level [4];
  logic [12:0] bin_l;
  logic [12:0] bin_r;
  logic [12:0] low_l;
  logic [12:0] low_r;
  logic        write_beat;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      tag_q <= '0;
      data_q <= '0;
    end else begin
      valid_q <= pix_valid;
      tag_q <= pix_tag;
      data_q <= pix_data;
    end
  end

  // row boundaries
  assign row_first = valid_q & (~prev_valid | (tag_q != prev_tag));
  assign row_end = prev_valid & (~valid_q | (tag_q != prev_tag));
  assign beat_index = row_first ? 11'd0 : beat_count;
  assign row_complete = beat_count == ROW_BEATS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_valid <= 1'b0;
      prev_tag <= '0;
      beat_count <= '0;
    end else begin
      prev_valid <= valid_q;
      prev_tag <= tag_q;
      if (row_first)
        beat_count <= 11'd1;
      else if (valid_q & (beat_count != BEAT_LIMIT))
        beat_count <= beat_count + 11'd1;
    end
  end

  // The enable synchroniser keeps running through our reset, so a row that
  // starts right after the reset already sees the true enable.
  pdaf_sync u_sync_enable (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cfg_enable),
    .q     (enable_sync)
  );

  // A rising enable takes effect once a row being written has ended, so that
  // row keeps the black level it started with.
  assign writing_busy = writing & ~row_end;
  assign restart = enable_sync & (restart_wait | ~enable_seen) & ~writing_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
      restart_wait <= 1'b0;
      frame_rows <= '0;
      black_level <= '0;
    end else begin
      enable_seen <= enable_sync;
      restart_wait <= enable_sync & (restart_wait | ~enable_seen) & ~restart;
      if (restart) begin
        frame_rows <= cfg_frame_rows;
        black_level <= cfg_black_level;
      end
    end
  end

  // row request synchroniser
  pdaf_sync u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (row_ack),
    .q     (ack_sync)
  );

  // The acknowledge reads low for two cycles after reset whatever the core
  // holds, so the channel counts as busy until the synchroniser has filled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      settle <= 2'd0;
    else if (!settled)
      settle <= settle + 2'd1;
  end

  assign settled = settle[1];
  assign channel_idle = settled & ~row_req & ~ack_sync;

  // first beat of a PD row
  assign pd_first = row_first & tag_q[0] & enable_sync;
  assign start_first = pd_first & (tag_q == TAG_FRAME_START);
  assign waiting_now = waiting | restart;
  assign skip_row = pd_first & waiting_now & ~start_first;
  assign frame_row = pd_first & ~skip_row;

  // frame row count
  assign count_next = start_first ? 12'd1 : frame_count + 12'd1;
  assign done_now = ~start_first & frame_done;
  assign last_now = ~done_now & (frame_rows != 12'd0) & (count_next == frame_rows);

  // row ending now with a full request, or a lost last row
  assign request_row = row_end & writing & row_complete;
  assign discard_row = row_end & writing & ~row_complete;

  // A row whose first beat meets any request still open, or one being raised
  // in this cycle, is dropped whole.
  assign channel_busy = ~channel_idle | close_pending | request_row | (discard_row & row_last);
  assign drop_row = frame_row & channel_busy;
  assign write_row = frame_row & ~channel_busy;

  // row and frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b1;
      frame_count <= '0;
      frame_done <= 1'b0;
      writing <= 1'b0;
      row_last <= 1'b0;
      sticky <= 1'b0;
    end else begin
      if (frame_row)
        waiting <= 1'b0;
      else if (restart)
        waiting <= 1'b1;

      if (frame_row & ~done_now)
        frame_count <= count_next;
      if (frame_row)
        frame_done <= done_now | last_now;
      else if (restart)
        frame_done <= 1'b0;

      if (row_first)
        writing <= write_row;
      else if (row_end)
        writing <= 1'b0;

      if (write_row)
        row_last <= last_now;

      // the frame-start flag waits for the next row request
      if (start_first)
        sticky <= 1'b1;
      else if (restart | request_row)
        sticky <= 1'b0;
    end
  end

  // row requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_req <= 1'b0;
      close_pending <= 1'b1;
    end else begin
      if (request_row)
        row_req <= 1'b1;
      else if (row_req & ack_sync)
        row_req <= 1'b0;
      else if (close_pending & channel_idle)
        row_req <= 1'b1;

      if (close_pending & channel_idle & ~request_row)
        close_pending <= 1'b0;
      else if ((drop_row & last_now) | (discard_row & row_last))
        close_pending <= 1'b1;
    end
  end

  // The flags load only as row_req rises and have no reset, so that a reset
  // here cannot change them while the core may still take the request.
  always_ff @(posedge clk) begin
    if (request_row) begin
      row_req_data <= 1'b1;
      row_req_first <= sticky;
      row_req_last <= row_last;
    end else if (close_pending & channel_idle) begin
      row_req_data <= 1'b0;
      row_req_first <= 1'b0;
      row_req_last <= 1'b1;
    end
  end

  // counters: from release 1.2 on, each stops at 65,535 and holds there
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_dropped <= '0;
      rows_discarded <= '0;
    end else begin
      if ((skip_row | drop_row) & ~&rows_dropped)
        rows_dropped <= rows_dropped + 16'd1;
      if (discard_row & ~&rows_discarded)
        rows_discarded <= rows_discarded + 16'd1;
    end
  end

  // black level and bins
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane[i] = data_q[12 * i +: 12];
      level[i] = (lane[i] > black_level) ? lane[i] - black_level : 12'd0;
    end
  end

  assign bin_l = {1'b0, level[0]} + {1'b0, level[2]};
  assign bin_r = {1'b0, level[1]} + {1'b0, level[3]};

  // row buffer writes, one word for every odd beat
  assign write_beat = writing & valid_q & beat_index[0] & ~beat_index[10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_l <= '0;
      low_r <= '0;
      rb_wr_en <= 1'b0;
      rb_wr_addr <= '0;
      rb_wr_data_l <= '0;
      rb_wr_data_r <= '0;
    end else begin
      if (valid_q & ~beat_index[0]) begin
        low_l <= bin_l;
        low_r <= bin_r;
      end
      rb_wr_en <= write_beat;
      if (write_beat) begin
        rb_wr_addr <= beat_index[9:1];
        rb_wr_data_l <= {3'd0, bin_l, 3'd0, low_l};
        rb_wr_data_r <= {3'd0, bin_r, 3'd0, low_r};
      end
    end
  end

endmodule

// Gain compensation of one row. After row_start we read a row-buffer word and
// its gain word every two cycles, and two multipliers scale the left bins in
// the first cycle of each word and the right bins in the second. The gain
// table is written only while the core is disabled and no row is being read.
// Every macro enable comes straight from a flop, which is loaded with the
// enable's value for the next cycle.
module pdaf_compensate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,
  input  logic        core_enable,
  input  logic        row_start,
  input  logic        row_start_next,
  output logic        row_release,
  output logic        rb_rd_en,
  output logic [8:0]  rb_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] rb_rd_data_l,
  input  logic [31:0] rb_rd_data_r,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        gt_men,
  output logic        gt_wen,
  output logic [8:0]  gt_addr,
  output logic [63:0] gt_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] gt_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        gain_req,
  input  logic [8:0]  gain_index,
  input  logic [47:0] gain_word,
  output logic        gain_ack,
  output logic        comp_valid,
  output logic        comp_valid_next,
  output logic [8:0]  comp_index,
  output logic [8:0]  comp_index_next,
  output logic [31:0] comp_left,
  output logic [31:0] comp_right
);

  // read sequence
  logic        reading;
  logic        reading_next;
  logic        read_gap;
  logic        read_now;
  logic        read_now_next;
  logic [8:0]  read_addr;
  logic [3:0]  read_pipe;

  // gain-table write
  logic        gain_req_sync;
  logic        gain_write;

  // multiply pipeline
  logic        pipe_enable;
  logic        clk_left;
  logic        clk_right;
  logic        clk_gain;
  logic        clk_product;
  logic        right_phase;
  logic [25:0] left_bins;
  logic [25:0] right_bins;
  logic [47:0] gains;
  logic [12:0] bin_even;
  logic [12:0] bin_odd;
  logic [11:0] gain_even;
  logic [11:0] gain_odd;
  logic [18:0] low_even;
  logic [18:0] high_even;
  logic [18:0] low_odd;
  logic [18:0] high_odd;
  logic [14:0] result_even;
  logic [14:0] result_odd;

  // word k is read in the cycle of row_start plus 2k
  assign read_now = row_start | (reading & ~read_gap);
  assign rb_rd_addr = read_addr;

  // next cycle's read, with read_gap taken from read_now
  assign reading_next = row_start | (reading & ~(read_now & (read_addr == 9'd511)));
  assign read_now_next = row_start_next | (reading_next & ~read_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_gap <= 1'b0;
      read_addr <= 9'd0;
      read_pipe <= 4'd0;
      row_release <= 1'b0;
    end else begin
      if (row_start) begin
        reading <= 1'b1;
      end else if (read_now && read_addr == 9'd511) begin
        reading <= 1'b0;
      end

      read_gap <= read_now;

      if (read_now) begin
        read_addr <= read_addr + 9'd1;
      end

      read_pipe <= {read_pipe[2:0], read_now};

      row_release <= read_now & (read_addr == 9'd15);
    end
  end

  // Row-buffer reads. The same flop drives the gain table's read enable, since
  // gain_write never meets a read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_rd_en <= 1'b0;
    end else begin
      rb_rd_en <= read_now_next;
    end
  end

  // gain-table write between rows
  pdaf_sync u_gain_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (gain_req),
    .q     (gain_req_sync)
  );

  // The write reaches the macro a cycle after gain_write, because its enable
  // flops can't read the synchroniser's first stage. A row that starts in the
  // gain_write cycle holds it back, and gain_ack waits for the write, so a reset
  // in between leaves the request pending.
  assign gain_write = gain_req_sync & ~gain_ack & ~gt_wen & ~core_enable & ~row_start_next & ~row_start & ~reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_ack <= 1'b0;
    end else if (gt_wen) begin
      gain_ack <= 1'b1;
    end else if (!gain_req_sync) begin
      gain_ack <= 1'b0;
    end
  end

  // Gain-table pins. Index and word come straight from the register flops,
  // which hold them while gain_req is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gt_men <= 1'b0;
      gt_wen <= 1'b0;
    end else begin
      gt_men <= read_now_next | gain_write;
      gt_wen <= gain_write;
    end
  end

  assign gt_addr = gt_wen ? gain_index : read_addr;
  assign gt_wdata = {16'd0, gain_word};

  // Pipeline clocks. The row buffers and the gain table are stacked along the
  // west edge, so the registers at each macro and the multiplier registers get a
  // gate of their own with the same enable, and no gated branch spans the stack.
  assign pipe_enable = |read_pipe;

  pdaf_clock_gate u_gate_left (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_se),
    .clk_gated   (clk_left)
  );

  pdaf_clock_gate u_gate_right (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_se),
    .clk_gated   (clk_right)
  );

  pdaf_clock_gate u_gate_gain (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_se),
    .clk_gated   (clk_gain)
  );

  pdaf_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_se),
    .clk_gated   (clk_product)
  );

  // read data registered at the macro pins
  always_ff @(posedge clk_left or negedge rst_n) begin
    if (!rst_n) begin
      left_bins <= 26'd0;
    end else begin
      left_bins <= {rb_rd_data_l[28:16], rb_rd_data_l[12:0]};
    end
  end

  always_ff @(posedge clk_right or negedge rst_n) begin
    if (!rst_n) begin
      right_bins <= 26'd0;
    end else begin
      right_bins <= {rb_rd_data_r[28:16], rb_rd_data_r[12:0]};
    end
  end

  always_ff @(posedge clk_gain or negedge rst_n) begin
    if (!rst_n) begin
      gains <= 48'd0;
    end else begin
      gains <= gt_rdata[47:0];
    end
  end

  // Partial products, left then right. right_phase copies read_pipe[2] on the
  // product registers' gated branch, which arrives about 0.24 ns before the free
  // clock. The gate is open whenever read_pipe is nonzero, so the copy never lags.
  always_ff @(posedge clk_product or negedge rst_n) begin
    if (!rst_n) begin
      right_phase <= 1'b0;
    end else begin
      right_phase <= read_pipe[1];
    end
  end

  assign bin_even = right_phase ? right_bins[12:0] : left_bins[12:0];
  assign bin_odd = right_phase ? right_bins[25:13] : left_bins[25:13];
  assign gain_even = right_phase ? gains[35:24] : gains[11:0];
  assign gain_odd = right_phase ? gains[47:36] : gains[23:12];

  always_ff @(posedge clk_product or negedge rst_n) begin
    if (!rst_n) begin
      low_even <= 19'd0;
      high_even <= 19'd0;
      low_odd <= 19'd0;
      high_odd <= 19'd0;
    end else begin
      low_even <= 19'(bin_even * gain_even[5:0]);
      high_even <= 19'(bin_even * gain_even[11:6]);
      low_odd <= 19'(bin_odd * gain_odd[5:0]);
      high_odd <= 19'(bin_odd * gain_odd[11:6]);
    end
  end

  // product bits 24 to 10
  assign result_even = 15'(({high_even, 6'd0} + {6'd0, low_even}) >> 10);
  assign result_odd = 15'(({high_odd, 6'd0} + {6'd0, low_odd}) >> 10);

  always_ff @(posedge clk_product or negedge rst_n) begin
    if (!rst_n) begin
      comp_left <= 32'd0;
      comp_right <= 32'd0;
    end else begin
      if (read_pipe[2]) begin
        comp_left <= {1'b0, result_odd, 1'b0, result_even};
      end
      if (read_pipe[3]) begin
        comp_right <= {1'b0, result_odd, 1'b0, result_even};
      end
    end
  end

  // one word every two cycles
  assign comp_valid_next = read_pipe[3];
  assign comp_index_next = comp_valid ? comp_index + 9'd1 : comp_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comp_valid <= 1'b0;
      comp_index <= 9'd0;
    end else begin
      comp_valid <= comp_valid_next;
      comp_index <= comp_index_next;
    end
  end

endmodule

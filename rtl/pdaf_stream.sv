// We send each band's header and its 272 curve-memory words on the valid/ready port, and we
// own the curve memory's pins, where a correlator write always wins over a stream read.
// Reads are issued against credits for the output register and a four-word skid FIFO, which
// covers the macro's two-cycle read latency, so a word leaves every cycle while crv_ready
// stays high. crv_ready only selects between next states that are computed from flops.
// The memory's enables come from flops loaded with their values for the next cycle.
module pdaf_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,

  input  logic        cw_en,
  input  logic        cw_en_next,
  input  logic [8:0]  cw_addr,
  input  logic [31:0] cw_data,
  input  logic        curves_ready,
  input  logic [31:0] curves_header,
  output logic        curves_taken,
  output logic        stream_idle,

  output logic        cm_men,
  output logic        cm_wen,
  output logic        cm_ren,
  output logic [8:0]  cm_addr,
  output logic [31:0] cm_wdata,
  input  logic [31:0] cm_rdata,

  output logic        crv_valid,
  input  logic        crv_ready,
  output logic [31:0] crv_data,
  output logic        crv_last
);

  localparam logic [2:0] CREDITS = 3'd5;
  localparam logic [8:0] LAST_ADDR = 9'd271;

  logic        band_start;
  logic        reading;
  logic        read_request;
  logic        read_request_next;
  logic        read_done;
  logic        read_final;
  logic        request_next;
  logic [8:0]  read_addr;
  logic [2:0]  credit;
  logic [2:0]  credit_spent;

  logic        fetched;
  logic        fetched_last;
  logic [31:0] read_data;
  logic        read_valid;
  logic        read_last;

  logic [3:0][32:0] fifo;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  fifo_count;
  logic        fifo_empty;
  logic [32:0] fifo_head;
  logic        push_ready;
  logic        push_stalled;

  logic        next_valid;
  logic [31:0] next_data;
  logic        next_last;
  logic        word_clock;

  // Curve memory pins. cw_en is already a flop and serves as the write enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_men <= 1'b0;
      cm_ren <= 1'b0;
    end else begin
      cm_men <= cw_en_next || read_request_next;
      cm_ren <= read_request_next && !cw_en_next;
    end
  end

  assign cm_wen = cw_en;
  assign cm_addr = cw_en ? cw_addr : read_addr;
  assign cm_wdata = cw_data;

  // band start
  assign band_start = curves_ready && !reading && (credit == CREDITS);
  assign stream_idle = !reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      curves_taken <= 1'b0;
    end else begin
      curves_taken <= band_start;
    end
  end

  // read requests
  assign read_done = read_request && !cw_en;
  assign read_final = read_done && (read_addr == LAST_ADDR);
  assign request_next = band_start || (reading && !read_final && (!read_request || read_done) && (credit != 3'd0));
  assign read_request_next = request_next || (read_request && !read_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_request <= 1'b0;
      read_addr <= '0;
    end else begin
      if (band_start) begin
        reading <= 1'b1;
      end else if (read_final) begin
        reading <= 1'b0;
      end
      read_request <= read_request_next;
      if (band_start) begin
        read_addr <= '0;
      end else if (read_done) begin
        read_addr <= read_addr + 9'd1;
      end
    end
  end

  // credits
  assign credit_spent = credit - {2'd0, request_next} - {2'd0, band_start};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= CREDITS;
    end else if (crv_ready && crv_valid) begin
      credit <= credit_spent + 3'd1;
    end else begin
      credit <= credit_spent;
    end
  end

  // Clock of the word registers, open while a word is fetched or waits to leave. The
  // output register keeps its hold on crv_ready, which arrives late in the cycle, so a
  // held word stays put whether or not the gate is open. The gate also opens during
  // reset, so that a simulator applies the clear, which it does only on an edge.
  pdaf_clock_gate u_gate_words (
    .clk         (clk),
    .enable      (next_valid | fetched | ~rst_n),
    .test_enable (test_se),
    .clk_gated   (word_clock)
  );

  // We register the macro output with no logic in front of it, because the read data
  // arrives late in the cycle. Its valid flag follows the read one cycle behind, and the
  // word is used only while that flag is high.
  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= cm_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched <= 1'b0;
      fetched_last <= 1'b0;
      read_valid <= 1'b0;
      read_last <= 1'b0;
    end else begin
      fetched <= read_done;
      fetched_last <= read_final;
      read_valid <= fetched;
      read_last <= fetched_last;
    end
  end

  // skid FIFO
  assign fifo_empty = (fifo_count == 3'd0);
  assign fifo_head = fifo[read_pointer];
  assign push_ready = read_valid && !fifo_empty;
  assign push_stalled = read_valid && crv_valid;

  // The slot at the write pointer is always free when a word arrives, so we write it even
  // when the word goes straight to the output register.
  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      fifo <= '0;
    end else if (read_valid) begin
      fifo[write_pointer] <= {read_last, read_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else if (crv_ready) begin
      write_pointer <= write_pointer + {1'b0, push_ready};
      read_pointer <= read_pointer + {1'b0, !fifo_empty};
      fifo_count <= fifo_count + {2'd0, push_ready} - {2'd0, !fifo_empty};
    end else begin
      write_pointer <= write_pointer + {1'b0, push_stalled};
      fifo_count <= fifo_count + {2'd0, push_stalled};
    end
  end

  // output register
  assign next_valid = !fifo_empty || read_valid || band_start;
  assign next_data = !fifo_empty ? fifo_head[31:0] : (read_valid ? read_data : curves_header);
  assign next_last = !fifo_empty ? fifo_head[32] : (read_valid && read_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crv_valid <= 1'b0;
    end else if (crv_ready || !crv_valid) begin
      crv_valid <= next_valid;
    end
  end

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      crv_data <= '0;
      crv_last <= 1'b0;
    end else if ((crv_ready || !crv_valid) && next_valid) begin
      crv_data <= next_data;
      crv_last <= next_last;
    end
  end

endmodule

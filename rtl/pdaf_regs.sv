// Register port on clk_reg. The port inputs are registered, and a plain
// register answers one cycle after the request is first seen, with reg_ack and
// reg_rdata from flops. A status read runs the matching snapshot handshake and
// a GAIN_HI commit runs the gain handshake with the core, and both answer only
// once their four phases are complete.
module pdaf_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        cfg_enable,
  output logic [7:0]  cfg_band_rows,
  output logic [11:0] cfg_frame_rows,
  output logic [11:0] cfg_black_level,
  output logic        gain_req,
  output logic [8:0]  gain_index,
  output logic [47:0] gain_word,
  input  logic        gain_ack,
  output logic        snap_core_req,
  input  logic        snap_core_ack,
  input  logic [63:0] snap_core_data,
  output logic        snap_rd_req,
  input  logic        snap_rd_ack,
  input  logic [31:0] snap_rd_data,
  input  logic        core_busy
);

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_BAND_ROWS = 10'h001;
  localparam logic [9:0] ADDR_FRAME_ROWS = 10'h002;
  localparam logic [9:0] ADDR_BLACK_LEVEL = 10'h003;
  localparam logic [9:0] ADDR_GAIN_INDEX = 10'h004;
  localparam logic [9:0] ADDR_GAIN_LO = 10'h005;
  localparam logic [9:0] ADDR_GAIN_HI = 10'h006;
  localparam logic [9:0] ADDR_STATUS = 10'h008;
  localparam logic [9:0] ADDR_ROWS_ACCEPTED = 10'h010;
  localparam logic [9:0] ADDR_ROWS_DROPPED = 10'h014;
  localparam logic [9:0] ADDR_ROWS_DISCARDED = 10'h015;
  localparam logic [9:0] ADDR_ID = 10'h01F;
  localparam logic [31:0] BLOCK_ID = 32'h5044_4146;

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    RELEASE,
    FINISH,
    DONE
  } state_e;

  // port registers
  logic        req_q;
  logic        write_q;
  logic [9:0]  addr_q;
  logic [23:0] wdata_q;

  // registers
  logic [8:0]  gain_next;
  logic [23:0] gain_low;
  logic [23:0] gain_high;
  logic        refused;

  // crossings
  logic        gain_ack_sync;
  logic        snap_core_ack_sync;
  logic        snap_rd_ack_sync;
  logic        busy_sync;
  logic [1:0]  settle;
  logic        settled;

  // access decode
  state_e      state;
  logic        start;
  logic        core_read;
  logic        rd_read;
  logic        gain_commit;
  logic        use_gain;
  logic        use_core;
  logic        handshake_ack;
  logic [31:0] read_value;
  logic [15:0] core_field;
  logic [15:0] rd_field;
  logic        gain_advance;
  logic        gain_load;
  logic        read_done;
  logic        read_finish;
  logic [15:0] crossed_value;
  logic        config_fresh;
  logic        config_load;
  logic        config_clock;
  logic        word_clock;
  logic        read_clock;
  logic        crossed_clock;
  logic        shape_clock;

  // port registers, only the write bits that a register holds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      req_q <= reg_req;
      write_q <= reg_write;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata[23:0];
    end
  end

  // acknowledge synchronisers
  pdaf_sync u_sync_gain (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (gain_ack),
    .q     (gain_ack_sync)
  );

  pdaf_sync u_sync_snap_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_core_ack),
    .q     (snap_core_ack_sync)
  );

  pdaf_sync u_sync_snap_rd (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_rd_ack),
    .q     (snap_rd_ack_sync)
  );

  pdaf_sync u_sync_busy (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_busy),
    .q     (busy_sync)
  );

  // The synchronisers read low for two cycles after reset whatever the partner
  // holds, so we start no handshake until they have filled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      settle <= 2'd0;
    else if (!settled)
      settle <= settle + 2'd1;
  end

  assign settled = settle[1];

  // access decode
  assign start = req_q & (state == IDLE);
  assign core_read = ~write_q & (addr_q[9:2] == ADDR_ROWS_ACCEPTED[9:2]);
  assign rd_read = ~write_q & ((addr_q == ADDR_ROWS_DROPPED) | (addr_q == ADDR_ROWS_DISCARDED));
  assign gain_commit = write_q & (addr_q == ADDR_GAIN_HI) & ~cfg_enable;

  // plain read data
  always_comb begin
    case (addr_q)
      ADDR_CTRL:        read_value = {31'd0, cfg_enable};
      ADDR_BAND_ROWS:   read_value = {24'd0, cfg_band_rows};
      ADDR_FRAME_ROWS:  read_value = {20'd0, cfg_frame_rows};
      ADDR_BLACK_LEVEL: read_value = {20'd0, cfg_black_level};
      ADDR_GAIN_INDEX:  read_value = {23'd0, gain_next};
      ADDR_GAIN_LO:     read_value = {8'd0, gain_low};
      ADDR_GAIN_HI:     read_value = {8'd0, gain_high};
      ADDR_STATUS:      read_value = {29'd0, refused, busy_sync, cfg_enable};
      ADDR_ID:          read_value = BLOCK_ID;
      default:          read_value = 32'd0;
    endcase
  end

  // snapshot fields
  always_comb begin
    case (addr_q[1:0])
      2'd0:    core_field = snap_core_data[15:0];
      2'd1:    core_field = snap_core_data[31:16];
      2'd2:    core_field = snap_core_data[47:32];
      default: core_field = snap_core_data[63:48];
    endcase
  end

  assign rd_field = addr_q[0] ? snap_rd_data[31:16] : snap_rd_data[15:0];

  // handshake in use
  assign handshake_ack = use_gain ? gain_ack_sync : (use_core ? snap_core_ack_sync : snap_rd_ack_sync);

  // access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      use_gain <= 1'b0;
      use_core <= 1'b0;
      reg_ack <= 1'b0;
      gain_req <= 1'b0;
      snap_core_req <= 1'b0;
      snap_rd_req <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            use_gain <= gain_commit;
            use_core <= core_read;
            if (gain_commit | core_read | rd_read) begin
              state <= REQUEST;
            end else begin
              reg_ack <= 1'b1;
              state <= DONE;
            end
          end
        end

        // raise the request once the previous one is fully released
        REQUEST: begin
          if (settled & ~handshake_ack) begin
            gain_req <= use_gain;
            snap_core_req <= ~use_gain & use_core;
            snap_rd_req <= ~use_gain & ~use_core;
            state <= RELEASE;
          end
        end

        RELEASE: begin
          if (handshake_ack) begin
            gain_req <= 1'b0;
            snap_core_req <= 1'b0;
            snap_rd_req <= 1'b0;
            state <= FINISH;
          end
        end

        FINISH: begin
          if (~handshake_ack) begin
            reg_ack <= 1'b1;
            state <= DONE;
          end
        end

        // wait for the master to drop its request
        default: begin
          if (~req_q)
            state <= IDLE;
        end
      endcase
    end
  end

  // The crossed value waits in a register of its own, so that reg_rdata changes
  // only at the edge that raises reg_ack.
  assign read_done = (state == RELEASE) & handshake_ack;
  assign read_finish = (state == FINISH) & ~handshake_ack;

  pdaf_clock_gate u_gate_crossed (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_se),
    .clk_gated   (crossed_clock)
  );

  always_ff @(posedge crossed_clock) begin
    if (read_done) begin
      if (use_gain)
        crossed_value <= 16'd0;
      else if (use_core)
        crossed_value <= core_field;
      else
        crossed_value <= rd_field;
    end
  end

  // read data, gated open during reset so that a simulator applies the clear
  pdaf_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (start | read_finish | ~rst_n),
    .test_enable (test_se),
    .clk_gated   (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (start) begin
      if (~(gain_commit | core_read | rd_read))
        reg_rdata <= read_value;
    end else if (read_finish) begin
      reg_rdata <= {16'd0, crossed_value};
    end
  end

  // register writes
  assign gain_advance = read_finish & use_gain;

  pdaf_clock_gate u_gate_config (
    .clk         (clk),
    .enable      ((start & write_q) | gain_advance | ~rst_n),
    .test_enable (test_se),
    .clk_gated   (config_clock)
  );

  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      gain_next <= '0;
      gain_low <= '0;
      gain_high <= '0;
      refused <= 1'b0;
    end else begin
      if (start & write_q) begin
        case (addr_q)
          ADDR_CTRL: begin
            cfg_enable <= wdata_q[0];
          end
          ADDR_GAIN_INDEX: begin
            gain_next <= wdata_q[8:0];
          end
          ADDR_GAIN_LO: begin
            gain_low <= wdata_q[23:0];
          end
          ADDR_GAIN_HI: begin
            if (cfg_enable)
              refused <= 1'b1;
            else
              gain_high <= wdata_q[23:0];
          end
          ADDR_STATUS: begin
            if (wdata_q[2])
              refused <= 1'b0;
          end
          default: begin
          end
        endcase
      end

      // next gain word once the core has written this one
      if (gain_advance)
        gain_next <= gain_next + 9'd1;
    end
  end

  // The band and frame settings have no asynchronous clear, because the other
  // domains may still be copying them when a register reset starts. They take
  // their reset values at the first edge after the synchronised release, by
  // which time the enable has been low for at least two cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      config_fresh <= 1'b0;
    else
      config_fresh <= 1'b1;
  end

  assign config_load = (rst_n & ~config_fresh) | (start & write_q & ~cfg_enable);

  pdaf_clock_gate u_gate_shape (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (test_se),
    .clk_gated   (shape_clock)
  );

  always_ff @(posedge shape_clock) begin
    if (!config_fresh) begin
      cfg_band_rows <= 8'd8;
      cfg_frame_rows <= '0;
      cfg_black_level <= '0;
    end else if (config_load) begin
      if (addr_q == ADDR_BAND_ROWS)
        cfg_band_rows <= wdata_q[7:0];
      if (addr_q == ADDR_FRAME_ROWS)
        cfg_frame_rows <= wdata_q[11:0];
      if (addr_q == ADDR_BLACK_LEVEL)
        cfg_black_level <= wdata_q[11:0];
    end
  end

  // The word held for the core has no reset, so a register reset in the middle of
  // a gain write cannot change the index or data while the core still sees the request.
  assign gain_load = (state == REQUEST) & settled & ~handshake_ack & use_gain;

  pdaf_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (gain_load),
    .test_enable (test_se),
    .clk_gated   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (gain_load) begin
      gain_index <= gain_next;
      gain_word <= {gain_high, gain_low};
    end
  end

endmodule

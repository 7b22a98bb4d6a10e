// Aisne-PDAF phase-detect autofocus statistics engine
module pdaf_top #(
  parameter int LANES = 32
) (
  // west: pixel input
  input  logic        clk_rd,
  input  logic        rst_rd_n,
  input  logic        pix_valid,
  input  logic [1:0]  pix_tag,
  input  logic [47:0] pix_data,

  // east: curve stream
  output logic        crv_valid,
  input  logic        crv_ready,
  output logic [31:0] crv_data,
  output logic        crv_last,

  // east: register port
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // south: core clock, reset and test
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        test_se,
  input  logic [7:0]  test_si,
  output logic [7:0]  test_so,
  input  logic        test_occ_core,
  input  logic        test_occ_rd
);

  // clock roots
  logic core_clk;
  logic rd_clk;
  logic reg_clk;

  pdaf_occ u_occ_core (
    .clk_in    (clk_core),
    .scan_clk  (scan_clk),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .test_se   (test_se),
    .test_occ  (test_occ_core),
    .clk_out   (core_clk)
  );

  pdaf_occ u_occ_rd (
    .clk_in    (clk_rd),
    .scan_clk  (scan_clk),
    .rst_n     (rst_rd_n),
    .test_mode (test_mode),
    .test_se   (test_se),
    .test_occ  (test_occ_rd),
    .clk_out   (rd_clk)
  );

  pdaf_clock_mux u_clk_reg_mux (
    .clk_func  (clk_reg),
    .clk_scan  (scan_clk),
    .select    (test_mode),
    .clk_out   (reg_clk)
  );

  // resets
  logic core_rst_n;
  logic rd_rst_n;
  logic reg_rst_n;

  pdaf_reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  pdaf_reset_sync u_rst_rd (
    .clk       (rd_clk),
    .rst_in_n  (rst_rd_n),
    .test_mode (test_mode),
    .rst_out_n (rd_rst_n)
  );

  pdaf_reset_sync u_rst_reg (
    .clk       (reg_clk),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // configuration from clk_reg
  logic        cfg_enable;
  logic [7:0]  cfg_band_rows;
  logic [11:0] cfg_frame_rows;
  logic [11:0] cfg_black_level;

  // gain-table write, clk_reg to clk_core
  logic        gain_req;
  logic [8:0]  gain_index;
  logic [47:0] gain_word;
  logic        gain_ack;

  // status snapshots
  logic        snap_core_req;
  logic        snap_core_ack;
  logic [63:0] snap_core_data;
  logic [63:0] core_status;
  logic        snap_rd_req;
  logic        snap_rd_ack;
  logic [31:0] snap_rd_data;
  logic [31:0] rd_status;
  logic        core_busy;

  // row handshake, clk_rd to clk_core
  logic        row_req;
  logic        row_req_data;
  logic        row_req_first;
  logic        row_req_last;
  logic        row_ack;

  // row buffers
  logic        rb_wr_en;
  logic [8:0]  rb_wr_addr;
  logic [31:0] rb_wr_data_l;
  logic [31:0] rb_wr_data_r;
  logic        rb_rd_en;
  logic [8:0]  rb_rd_addr;
  logic [31:0] rb_rd_data_l;
  logic [31:0] rb_rd_data_r;

  // gain table
  logic        gt_men;
  logic        gt_wen;
  logic [8:0]  gt_addr;
  logic [63:0] gt_wdata;
  logic [63:0] gt_rdata;

  // compensation to accumulation
  logic        core_enable;
  logic        row_start;
  logic        row_start_next;
  logic        row_release;
  logic        comp_valid;
  logic        comp_valid_next;
  logic [8:0]  comp_index;
  logic [8:0]  comp_index_next;
  logic [31:0] comp_left;
  logic [31:0] comp_right;

  // accumulator banks
  logic        acc_l_a_men;
  logic        acc_l_a_wen;
  logic        acc_l_a_ren;
  logic [8:0]  acc_l_a_addr;
  logic [63:0] acc_l_a_wdata;
  logic [63:0] acc_l_a_rdata;
  logic        acc_l_b_men;
  logic        acc_l_b_wen;
  logic        acc_l_b_ren;
  logic [8:0]  acc_l_b_addr;
  logic [63:0] acc_l_b_wdata;
  logic [63:0] acc_l_b_rdata;
  logic        acc_r_a_men;
  logic        acc_r_a_wen;
  logic        acc_r_a_ren;
  logic [8:0]  acc_r_a_addr;
  logic [63:0] acc_r_a_wdata;
  logic [63:0] acc_r_a_rdata;
  logic        acc_r_b_men;
  logic        acc_r_b_wen;
  logic        acc_r_b_ren;
  logic [8:0]  acc_r_b_addr;
  logic [63:0] acc_r_b_wdata;
  logic [63:0] acc_r_b_rdata;

  // closed band, accumulation to correlation
  logic        band_ready;
  logic        band_bank;
  logic [7:0]  band_rows;
  logic [7:0]  band_number;
  logic [7:0]  band_frame;
  logic        band_frame_end;
  logic        band_taken;
  logic        band_taken_next;
  logic        band_free;
  logic        corr_rd_en_next;
  logic [8:0]  corr_rd_addr_l;
  logic [8:0]  corr_rd_addr_r;
  logic [63:0] corr_rd_data_l;
  logic [63:0] corr_rd_data_r;
  logic [15:0] rows_accepted;
  logic [15:0] row_cycles;

  // curves, correlation to stream
  logic        cw_en;
  logic        cw_en_next;
  logic [8:0]  cw_addr;
  logic [31:0] cw_data;
  logic        curves_ready;
  logic [31:0] curves_header;
  logic        curves_taken;
  logic        stream_idle;
  logic [15:0] bands_done;
  logic [15:0] band_cycles;

  // curve memory
  logic        cm_men;
  logic        cm_wen;
  logic        cm_ren;
  logic [8:0]  cm_addr;
  logic [31:0] cm_wdata;
  logic [31:0] cm_rdata;

  // register port
  pdaf_regs u_regs (
    .clk             (reg_clk),
    .rst_n           (reg_rst_n),
    .test_se         (test_se),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .cfg_enable      (cfg_enable),
    .cfg_band_rows   (cfg_band_rows),
    .cfg_frame_rows  (cfg_frame_rows),
    .cfg_black_level (cfg_black_level),
    .gain_req        (gain_req),
    .gain_index      (gain_index),
    .gain_word       (gain_word),
    .gain_ack        (gain_ack),
    .snap_core_req   (snap_core_req),
    .snap_core_ack   (snap_core_ack),
    .snap_core_data  (snap_core_data),
    .snap_rd_req     (snap_rd_req),
    .snap_rd_ack     (snap_rd_ack),
    .snap_rd_data    (snap_rd_data),
    .core_busy       (core_busy)
  );

  pdaf_snapshot #(.WIDTH(64), .GATED(1'b1)) u_snap_core (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .test_se  (test_se),
    .req      (snap_core_req),
    .ack      (snap_core_ack),
    .data_in  (core_status),
    .data_out (snap_core_data)
  );

  pdaf_snapshot #(.WIDTH(32)) u_snap_rd (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .test_se  (test_se),
    .req      (snap_rd_req),
    .ack      (snap_rd_ack),
    .data_in  (rd_status),
    .data_out (snap_rd_data)
  );

  assign core_status = {band_cycles, row_cycles, bands_done, rows_accepted};

  // pixel input, clk_rd
  pdaf_input u_input (
    .clk             (rd_clk),
    .rst_n           (rd_rst_n),
    .pix_valid       (pix_valid),
    .pix_tag         (pix_tag),
    .pix_data        (pix_data),
    .cfg_enable      (cfg_enable),
    .cfg_frame_rows  (cfg_frame_rows),
    .cfg_black_level (cfg_black_level),
    .rb_wr_en        (rb_wr_en),
    .rb_wr_addr      (rb_wr_addr),
    .rb_wr_data_l    (rb_wr_data_l),
    .rb_wr_data_r    (rb_wr_data_r),
    .row_req         (row_req),
    .row_req_data    (row_req_data),
    .row_req_first   (row_req_first),
    .row_req_last    (row_req_last),
    .row_ack         (row_ack),
    .rows_dropped    (rd_status[15:0]),
    .rows_discarded  (rd_status[31:16])
  );

  pdaf_sram_2p_512x32 u_rowbuf_l (
    .wr_clk  (rd_clk),
    .wr_en   (rb_wr_en),
    .wr_addr (rb_wr_addr),
    .wr_data (rb_wr_data_l),
    .rd_clk  (core_clk),
    .rd_en   (rb_rd_en),
    .rd_addr (rb_rd_addr),
    .rd_data (rb_rd_data_l)
  );

  pdaf_sram_2p_512x32 u_rowbuf_r (
    .wr_clk  (rd_clk),
    .wr_en   (rb_wr_en),
    .wr_addr (rb_wr_addr),
    .wr_data (rb_wr_data_r),
    .rd_clk  (core_clk),
    .rd_en   (rb_rd_en),
    .rd_addr (rb_rd_addr),
    .rd_data (rb_rd_data_r)
  );

  // compensation, clk_core
  pdaf_compensate u_compensate (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_se         (test_se),
    .core_enable     (core_enable),
    .row_start       (row_start),
    .row_start_next  (row_start_next),
    .row_release     (row_release),
    .rb_rd_en        (rb_rd_en),
    .rb_rd_addr      (rb_rd_addr),
    .rb_rd_data_l    (rb_rd_data_l),
    .rb_rd_data_r    (rb_rd_data_r),
    .gt_men          (gt_men),
    .gt_wen          (gt_wen),
    .gt_addr         (gt_addr),
    .gt_wdata        (gt_wdata),
    .gt_rdata        (gt_rdata),
    .gain_req        (gain_req),
    .gain_index      (gain_index),
    .gain_word       (gain_word),
    .gain_ack        (gain_ack),
    .comp_valid      (comp_valid),
    .comp_valid_next (comp_valid_next),
    .comp_index      (comp_index),
    .comp_index_next (comp_index_next),
    .comp_left       (comp_left),
    .comp_right      (comp_right)
  );

  // The row-buffer read flop also enables the gain table's reads.
  pdaf_sram_1p_512x64 u_gain (
    .clk   (core_clk),
    .men   (gt_men),
    .wen   (gt_wen),
    .ren   (rb_rd_en),
    .addr  (gt_addr),
    .wdata (gt_wdata),
    .rdata (gt_rdata)
  );

  // accumulation and band control, clk_core
  pdaf_accumulate u_accumulate (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_se         (test_se),
    .cfg_enable      (cfg_enable),
    .cfg_band_rows   (cfg_band_rows),
    .core_enable     (core_enable),
    .core_busy       (core_busy),
    .row_req         (row_req),
    .row_req_data    (row_req_data),
    .row_req_first   (row_req_first),
    .row_req_last    (row_req_last),
    .row_ack         (row_ack),
    .row_start       (row_start),
    .row_start_next  (row_start_next),
    .row_release     (row_release),
    .comp_valid      (comp_valid),
    .comp_valid_next (comp_valid_next),
    .comp_index      (comp_index),
    .comp_index_next (comp_index_next),
    .comp_left       (comp_left),
    .comp_right      (comp_right),
    .acc_l_a_men     (acc_l_a_men),
    .acc_l_a_wen     (acc_l_a_wen),
    .acc_l_a_ren     (acc_l_a_ren),
    .acc_l_a_addr    (acc_l_a_addr),
    .acc_l_a_wdata   (acc_l_a_wdata),
    .acc_l_a_rdata   (acc_l_a_rdata),
    .acc_l_b_men     (acc_l_b_men),
    .acc_l_b_wen     (acc_l_b_wen),
    .acc_l_b_ren     (acc_l_b_ren),
    .acc_l_b_addr    (acc_l_b_addr),
    .acc_l_b_wdata   (acc_l_b_wdata),
    .acc_l_b_rdata   (acc_l_b_rdata),
    .acc_r_a_men     (acc_r_a_men),
    .acc_r_a_wen     (acc_r_a_wen),
    .acc_r_a_ren     (acc_r_a_ren),
    .acc_r_a_addr    (acc_r_a_addr),
    .acc_r_a_wdata   (acc_r_a_wdata),
    .acc_r_a_rdata   (acc_r_a_rdata),
    .acc_r_b_men     (acc_r_b_men),
    .acc_r_b_wen     (acc_r_b_wen),
    .acc_r_b_ren     (acc_r_b_ren),
    .acc_r_b_addr    (acc_r_b_addr),
    .acc_r_b_wdata   (acc_r_b_wdata),
    .acc_r_b_rdata   (acc_r_b_rdata),
    .band_ready      (band_ready),
    .band_bank       (band_bank),
    .band_rows       (band_rows),
    .band_number     (band_number),
    .band_frame      (band_frame),
    .band_frame_end  (band_frame_end),
    .band_taken      (band_taken),
    .band_taken_next (band_taken_next),
    .band_free       (band_free),
    .corr_rd_en_next (corr_rd_en_next),
    .corr_rd_addr_l  (corr_rd_addr_l),
    .corr_rd_addr_r  (corr_rd_addr_r),
    .corr_rd_data_l  (corr_rd_data_l),
    .corr_rd_data_r  (corr_rd_data_r),
    .rows_accepted   (rows_accepted),
    .row_cycles      (row_cycles)
  );

  pdaf_sram_1p_512x64 u_acc_l_a (
    .clk   (core_clk),
    .men   (acc_l_a_men),
    .wen   (acc_l_a_wen),
    .ren   (acc_l_a_ren),
    .addr  (acc_l_a_addr),
    .wdata (acc_l_a_wdata),
    .rdata (acc_l_a_rdata)
  );

  pdaf_sram_1p_512x64 u_acc_l_b (
    .clk   (core_clk),
    .men   (acc_l_b_men),
    .wen   (acc_l_b_wen),
    .ren   (acc_l_b_ren),
    .addr  (acc_l_b_addr),
    .wdata (acc_l_b_wdata),
    .rdata (acc_l_b_rdata)
  );

  pdaf_sram_1p_512x64 u_acc_r_a (
    .clk   (core_clk),
    .men   (acc_r_a_men),
    .wen   (acc_r_a_wen),
    .ren   (acc_r_a_ren),
    .addr  (acc_r_a_addr),
    .wdata (acc_r_a_wdata),
    .rdata (acc_r_a_rdata)
  );

  pdaf_sram_1p_512x64 u_acc_r_b (
    .clk   (core_clk),
    .men   (acc_r_b_men),
    .wen   (acc_r_b_wen),
    .ren   (acc_r_b_ren),
    .addr  (acc_r_b_addr),
    .wdata (acc_r_b_wdata),
    .rdata (acc_r_b_rdata)
  );

  // correlation, clk_core
  pdaf_correlate #(.LANES(LANES)) u_correlate (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_se         (test_se),
    .band_ready      (band_ready),
    .band_bank       (band_bank),
    .band_rows       (band_rows),
    .band_number     (band_number),
    .band_frame      (band_frame),
    .band_frame_end  (band_frame_end),
    .band_taken      (band_taken),
    .band_taken_next (band_taken_next),
    .band_free       (band_free),
    .corr_rd_en_next (corr_rd_en_next),
    .corr_rd_addr_l  (corr_rd_addr_l),
    .corr_rd_addr_r  (corr_rd_addr_r),
    .corr_rd_data_l  (corr_rd_data_l),
    .corr_rd_data_r  (corr_rd_data_r),
    .cw_en           (cw_en),
    .cw_en_next      (cw_en_next),
    .cw_addr         (cw_addr),
    .cw_data         (cw_data),
    .curves_ready    (curves_ready),
    .curves_header   (curves_header),
    .curves_taken    (curves_taken),
    .stream_idle     (stream_idle),
    .bands_done      (bands_done),
    .band_cycles     (band_cycles)
  );

  // curve stream, clk_core
  pdaf_stream u_stream (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_se       (test_se),
    .cw_en         (cw_en),
    .cw_en_next    (cw_en_next),
    .cw_addr       (cw_addr),
    .cw_data       (cw_data),
    .curves_ready  (curves_ready),
    .curves_header (curves_header),
    .curves_taken  (curves_taken),
    .stream_idle   (stream_idle),
    .cm_men        (cm_men),
    .cm_wen        (cm_wen),
    .cm_ren        (cm_ren),
    .cm_addr       (cm_addr),
    .cm_wdata      (cm_wdata),
    .cm_rdata      (cm_rdata),
    .crv_valid     (crv_valid),
    .crv_ready     (crv_ready),
    .crv_data      (crv_data),
    .crv_last      (crv_last)
  );

  pdaf_sram_1p_512x32 u_curve (
    .clk   (core_clk),
    .men   (cm_men),
    .wen   (cm_wen),
    .ren   (cm_ren),
    .addr  (cm_addr),
    .wdata (cm_wdata),
    .rdata (cm_rdata)
  );

  // scan outputs stay low until the chains are stitched
  assign test_so = 8'h00;

endmodule

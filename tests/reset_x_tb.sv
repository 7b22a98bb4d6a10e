// Four-state reset check of the pdaf_top control outputs
//
// The clock periods come from scripts/clock_figures.py as the defines
// PDAF_CORE_PERIOD, PDAF_RD_PERIOD and PDAF_REG_PERIOD, taken from design.json
// and checked against the SDC. The bench has no defaults for them: it does not
// compile without them.
`timescale 1ns/1ps

module reset_x_tb;
  localparam real CORE_PERIOD = `PDAF_CORE_PERIOD;
  localparam real RD_PERIOD = `PDAF_RD_PERIOD;
  localparam real REG_PERIOD = `PDAF_REG_PERIOD;
  localparam real RESET_LENGTH = 320.0;
  localparam int CHECK_CYCLES = 20000;

  // clocks and ports
  logic clk_core = 1'b0;
  logic clk_rd = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rd_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [9:0]  reg_addr = 10'h0;
  logic [31:0] reg_wdata = 32'h0;

  logic        crv_valid;
  logic [31:0] crv_data;
  logic        crv_last;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  test_so;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #(RD_PERIOD / 2) clk_rd = ~clk_rd;
  end

  initial begin
    #2.9;
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  pdaf_top dut (
    .clk_rd        (clk_rd),
    .rst_rd_n      (rst_rd_n),
    .pix_valid     (1'b0),
    .pix_tag       (2'b00),
    .pix_data      (48'h0),
    .crv_valid     (crv_valid),
    .crv_ready     (1'b1),
    .crv_data      (crv_data),
    .crv_last      (crv_last),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .test_se       (1'b0),
    .test_si       (8'h00),
    .test_so       (test_so),
    .test_occ_core (1'b0),
    .test_occ_rd   (1'b0)
  );

  // checks from the release on
  logic checking = 1'b0;
  int violations = 0;
  int samples = 0;
  real known_since = -1.0;

  // Icarus gives $isunknown of a concatenation as 1, so we use the XOR reduction instead.
  function automatic logic unknown(input logic [40:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic fail(input string what);
    violations = violations + 1;
    if (violations <= 20)
      $display("VIOLATION at %0.3f ns: %s (crv_valid %b, crv_last %b, reg_ack %b, test_so %b)",
               $realtime, what, crv_valid, crv_last, reg_ack, test_so);
  endtask

  always @(posedge clk_core) begin
    if (checking) begin
      samples = samples + 1;
      if (unknown({crv_valid, crv_last}))
        fail("stream control unknown at clk_core edge");
    end
  end

  always @(posedge clk_reg) begin
    if (checking) begin
      samples = samples + 1;
      if (unknown({reg_ack, test_so}))
        fail("register or scan output unknown at clk_reg edge");
      if (reg_ack === 1'b1 && unknown(reg_rdata))
        fail("read data unknown with reg_ack");
    end
  end

  always @(crv_valid or crv_last or reg_ack or test_so) begin
    if (checking && unknown({crv_valid, crv_last, reg_ack, test_so}))
      fail("control output turned unknown between edges");
    if (!unknown({crv_valid, crv_last, reg_ack, test_so}) && known_since < 0.0)
      known_since = $realtime;
    if (unknown({crv_valid, crv_last, reg_ack, test_so}))
      known_since = -1.0;
  end

  // register access
  task automatic access(input logic write, input logic [9:0] address, input logic [31:0] data,
                        input int limit, output logic [31:0] read_data);
    int waited;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited = waited + 1;
    end while (reg_ack !== 1'b1 && waited < limit);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for address 0x%03h within %0d cycles", address, limit));
    read_data = reg_rdata;
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_write = 1'b0;
    @(negedge clk_reg);
  endtask

  logic [31:0] read_data;

  initial begin
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_rd_n = 1'b1;
    rst_reg_n = 1'b1;
    checking = 1'b1;
    $display("FIGURE control outputs known from %0.3f ns, resets released at %0.3f ns", known_since, $realtime);

    repeat (50) @(posedge clk_reg);
    access(1'b0, 10'h01F, 32'h0, 8, read_data);
    if (read_data !== 32'h50444146)
      fail($sformatf("ID read as %h", read_data));
    access(1'b0, 10'h010, 32'h0, 200, read_data);
    access(1'b0, 10'h014, 32'h0, 200, read_data);

    // enable and disable with no pixel traffic
    access(1'b1, 10'h000, 32'h1, 8, read_data);
    repeat (200) @(posedge clk_reg);
    access(1'b0, 10'h008, 32'h0, 8, read_data);
    access(1'b1, 10'h000, 32'h0, 8, read_data);

    repeat (CHECK_CYCLES) @(posedge clk_core);
    if (violations == 0)
      $display("RESET PASS: %0d edge samples over %0d clk_core cycles after a %0.0f ns reset, control outputs never X or Z", samples, CHECK_CYCLES, RESET_LENGTH);
    else
      $display("RESET FAIL: %0d violations over %0d edge samples", violations, samples);
    $finish;
  end

  initial begin
    #2ms;
    $display("RESET FAIL: watchdog");
    $finish;
  end
endmodule

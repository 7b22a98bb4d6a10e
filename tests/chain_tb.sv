// Shift through every scan chain of the pdaf_top netlist
//
// The clock periods come from scripts/clock_figures.py as the defines
// PDAF_CORE_PERIOD, PDAF_RD_PERIOD, PDAF_REG_PERIOD and PDAF_SCAN_PERIOD, taken
// from design.json and checked against the SDC. The bench has no defaults for
// them: it does not compile without them.
`timescale 1ns/1ps

module chain_tb;
  localparam int CHAINS = 8;
  localparam int MARGIN = 256;
  localparam int LEAST_CHECKED = 64;
  localparam int MOST_CYCLES = 4096;
  localparam int SETTLE_CYCLES = 8;
  localparam real CORE_PERIOD = `PDAF_CORE_PERIOD;
  localparam real RD_PERIOD = `PDAF_RD_PERIOD;
  localparam real REG_PERIOD = `PDAF_REG_PERIOD;
  localparam real SCAN_PERIOD = `PDAF_SCAN_PERIOD;
  // the slower of the two functional clocks
  localparam real SLOW_PERIOD = (CORE_PERIOD > RD_PERIOD) ? CORE_PERIOD : RD_PERIOD;

  logic       clk_core = 1'b0;
  logic       clk_rd = 1'b0;
  logic       clk_reg = 1'b0;
  logic       scan_clk = 1'b0;
  logic       rst_core_n = 1'b0;
  logic       rst_rd_n = 1'b0;
  logic       rst_reg_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       test_se = 1'b0;
  logic [7:0] test_si = '0;
  logic [7:0] test_so;

  logic        crv_valid;
  logic [31:0] crv_data;
  logic        crv_last;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  pdaf_top dut (
    .clk_rd        (clk_rd),
    .rst_rd_n      (rst_rd_n),
    .pix_valid     (1'b0),
    .pix_tag       (2'b00),
    .pix_data      (48'd0),
    .crv_valid     (crv_valid),
    .crv_ready     (1'b0),
    .crv_data      (crv_data),
    .crv_last      (crv_last),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (10'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .test_se       (test_se),
    .test_si       (test_si),
    .test_so       (test_so),
    .test_occ_core (1'b0),
    .test_occ_rd   (1'b0)
  );

  // functional clocks, running throughout
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(RD_PERIOD / 2) clk_rd = ~clk_rd;
  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  int expected [CHAINS];
  logic [MOST_CYCLES-1:0] shifted_in [CHAINS];
  logic [MOST_CYCLES-1:0] shifted_out [CHAINS];
  int early_changes = 0;
  logic [31:0] lfsr [CHAINS];
  string domain [CHAINS];
  int cycles;
  int failures = 0;
  int longest = 0;
  int length;
  string name;
  int measured;
  int unknown;

  task automatic fail(input string message);
    $display("FAIL %s", message);
    failures = failures + 1;
  endtask

  // the delay at which so follows si over the rest of the shift, or -1
  function automatic int measure(input int chain);
    bit match;
    for (int delay = 1; delay <= cycles - LEAST_CHECKED; delay++) begin
      match = 1;
      for (int cycle = delay; cycle < cycles && match; cycle++)
        match = shifted_out[chain][cycle] === shifted_in[chain][cycle - delay];
      if (match)
        return delay;
    end
    return -1;
  endfunction

  function automatic int unknowns(input int chain, input int from);
    int count;
    count = 0;
    for (int cycle = from; cycle < cycles; cycle++)
      if (shifted_out[chain][cycle] !== 1'b0 && shifted_out[chain][cycle] !== 1'b1)
        count++;
    return count;
  endfunction

  function automatic logic [7:0] test_so_strobe(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++)
      test_so_strobe[chain] = shifted_out[chain][cycle];
  endfunction

  task automatic wait_functional_cycles(input int count);
    fork
      repeat (count) @(posedge clk_core);
      repeat (count) @(posedge clk_rd);
    join
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        fail($sformatf("no expected length for chain %0d", chain));
        $finish;
      end
      expected[chain] = length;
      domain[chain] = "?";
      if ($value$plusargs($sformatf("domain%0d=%%s", chain), name))
        domain[chain] = name;
      if (expected[chain] > longest)
        longest = expected[chain];
      lfsr[chain] = 32'h1 + 32'h9e3779b9 * (chain + 1);
    end
    cycles = longest + MARGIN;
    if (cycles > MOST_CYCLES) begin
      fail($sformatf("%0d shift cycles exceed the bench's %0d", cycles, MOST_CYCLES));
      $finish;
    end

    // reset in functional mode, so that the OCCs start closed on the functional clock
    wait_functional_cycles(4);
    rst_core_n = 1'b1;
    rst_rd_n = 1'b1;
    rst_reg_n = 1'b1;
    wait_functional_cycles(4);

    // test mode, then shift enable with scan_clk low for the OCCs' select
    test_mode = 1'b1;
    wait_functional_cycles(4);
    test_se = 1'b1;
    #(SETTLE_CYCLES * SLOW_PERIOD);

    // shift: drive si, strobe so before the rising edge, then pulse scan_clk
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        test_si[chain] = lfsr[chain][0];
        shifted_in[chain][cycle] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h80200003 : 32'h0);
      end
      #(SCAN_PERIOD / 8);
      for (int chain = 0; chain < CHAINS; chain++)
        shifted_out[chain][cycle] = test_so[chain];
      #(SCAN_PERIOD / 8);
      scan_clk = 1'b1;
      #0.05;
      if (test_so !== test_so_strobe(cycle))
        early_changes++;
      #(SCAN_PERIOD / 2 - 0.05);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 4);
    end

    // results
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = measure(chain);
      unknown = unknowns(chain, expected[chain]);
      $display("chain %0d %-8s expected %4d measured %4d checked %4d unknown %0d", chain,
        domain[chain], expected[chain], measured, cycles - expected[chain], unknown);
      if (measured == expected[chain])
        continue;
      if (measured >= 0)
        fail($sformatf("chain %0d is %0d flops long, %0d expected", chain, measured, expected[chain]));
      else if (unknown > 0)
        fail($sformatf("chain %0d gives %0d unknown bits after %0d cycles", chain, unknown, expected[chain]));
      else
        fail($sformatf("chain %0d gives its pattern back at no delay", chain));
    end

    if (early_changes > 0)
      fail($sformatf("test_so moved within 50 ps of scan_clk in %0d cycles, so the clock-to-Q delay is missing", early_changes));

    if (failures == 0)
      $display("CHAINS PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("CHAINS FAIL %0d of %0d checks", failures, CHAINS + 1);
    $finish;
  end

  initial begin
    #(SCAN_PERIOD * (MOST_CYCLES + 100));
    $display("CHAINS FAIL timeout");
    $finish;
  end

endmodule

// Macro input pins at every rising edge of each port's clock
`timescale 1ns/1ps

module pdaf_macro_trace_port #(
  parameter string PORT = "A",
  parameter int    ADDR_BITS = 9,
  parameter int    DATA_BITS = 32
) (
  input logic                 clk,
  input logic                 men,
  input logic                 wen,
  input logic                 ren,
  input logic [ADDR_BITS-1:0] addr,
  input logic [DATA_BITS-1:0] din,
  input logic [DATA_BITS-1:0] bm
);

  // Lines start with MACRO so that the compare script can pick them out of the bench's log.
  always @(posedge clk) begin
    $display("MACRO %0.3f %m %s MEN=%b WEN=%b REN=%b ADDR=%h DIN=%h BM=%h", $realtime, PORT, men, wen, ren, addr, din, bm);
  end

  // The wrappers no longer form WEN and REN from one select, so a port that
  // sees both high is reported.
  always @(posedge clk) begin
    if (men === 1'b1 && wen === 1'b1 && ren === 1'b1)
      $display("MACRO CONFLICT %0.3f %m %s write and read enabled together", $realtime, PORT);
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist pdaf_macro_trace_port #("A", 9, 64) trace_a (
  A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist pdaf_macro_trace_port #("A", 9, 32) trace_a (
  A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist pdaf_macro_trace_port #("A", 9, 32) trace_a (
  A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist pdaf_macro_trace_port #("B", 9, 32) trace_b (
  B_CLK, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BM
);

// Zero-delay models of the two standard cells that the RTL instantiates. The
// library's own models take their inputs through timing-check delays, and
// nothing drives those without a timing simulator.
`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic open;

  always_latch begin
    if (!CLK)
      open = GATE | SCE;
  end

  assign GCLK = CLK & open;

endmodule

module sg13g2_mux2_2 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule

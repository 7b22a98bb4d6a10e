// Status snapshot on the counters' own clock for a four-phase read from
// clk_reg. On a new request we copy the counters into data_out and raise ack,
// and we hold both until the request falls. The request synchroniser, the
// taken flag and the data have no functional reset, so a request that is still
// high when a reset ends gets back the snapshot already taken for it.
module pdaf_snapshot #(
  parameter int WIDTH = 64,
  parameter bit GATED = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  // unused where the data runs on the free clock
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             test_se,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             req,
  output logic             ack,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic req_sync;
  logic taken;
  logic live;
  logic capture;

  // request, followed through a reset
  pdaf_sync u_sync_req (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  assign capture = live & req_sync & ~taken;

  // taken flag
  always_ff @(posedge clk) begin
    taken <= req_sync & (taken | capture);
  end

  // data, behind a gate of its own where the snapshot is wide
  if (GATED) begin : g_gated
    logic data_clock;

    pdaf_clock_gate u_gate_data (
      .clk         (clk),
      .enable      (capture),
      .test_enable (test_se),
      .clk_gated   (data_clock)
    );

    always_ff @(posedge data_clock) begin
      if (capture)
        data_out <= data_in;
    end
  end else begin : g_free
    always_ff @(posedge clk) begin
      if (capture)
        data_out <= data_in;
    end
  end

  // acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
      ack <= 1'b0;
    end else begin
      live <= 1'b1;
      ack <= live & req_sync & (taken | capture);
    end
  end

endmodule

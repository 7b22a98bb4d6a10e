// OCC pulse check at the clock pins of a final pdaf_top netlist
//
// The clock periods come from scripts/clock_figures.py as the defines
// PDAF_CORE_PERIOD, PDAF_RD_PERIOD, PDAF_REG_PERIOD and PDAF_SCAN_PERIOD, taken
// from design.json and checked against the SDC. The bench has no defaults for
// them: it does not compile without them.
`timescale 1ns/1ps

`ifndef OCC_TOLERANCE
`define OCC_TOLERANCE 0.02
`endif

module occ_netlist_tb;
  localparam real CORE_PERIOD = `PDAF_CORE_PERIOD;
  localparam real RD_PERIOD = `PDAF_RD_PERIOD;
  localparam real REG_PERIOD = `PDAF_REG_PERIOD;
  localparam real SCAN_PERIOD = `PDAF_SCAN_PERIOD;
  // the slower of the two functional clocks, for waits that both domains must see
  localparam real SLOW_PERIOD = (CORE_PERIOD > RD_PERIOD) ? CORE_PERIOD : RD_PERIOD;
  localparam real TOLERANCE = `OCC_TOLERANCE;
  localparam int SHIFT_PULSES = 3;

  // A domain may still pass functional pulses while its test_mode synchroniser fills.
  localparam int STOP_LIMIT = 4;

  localparam int FUNC = 0;
  localparam int STOP = 1;
  localparam int SHIFT = 2;
  localparam int CAPTURE = 3;
  localparam int RESUME = 4;
  localparam int ABORT = 5;

  // clocks and ports
  logic clk_core = 1'b0;
  logic clk_rd = 1'b0;
  logic clk_reg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rd_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic test_mode = 1'b0;
  logic test_se = 1'b0;
  logic test_occ_core = 1'b0;
  logic test_occ_rd = 1'b0;

  logic        crv_valid;
  logic [31:0] crv_data;
  logic        crv_last;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  test_so;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #1.7;
    forever #(RD_PERIOD / 2) clk_rd = ~clk_rd;
  end

  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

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
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (10'h0),
    .reg_wdata     (32'h0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .test_se       (test_se),
    .test_si       (8'h00),
    .test_so       (test_so),
    .test_occ_core (test_occ_core),
    .test_occ_rd   (test_occ_rd)
  );

  string sdf_file;

  initial begin
    if ($value$plusargs("sdf=%s", sdf_file))
      $sdf_annotate(sdf_file, dut);
  end

  // clock pins behind each OCC
  `include "probes.svh"

  // run state and figures, index 0 for clk_core and 1 for clk_rd
  string order_name;
  string domain_name [2] = '{"clk_core", "clk_rd"};
  real domain_period [2] = '{CORE_PERIOD, RD_PERIOD};
  int phase;
  int violations = 0;
  int sequences = 0;
  int captures = 0;
  int pulsed_captures [2] = '{0, 0};
  int quiet_captures [2] = '{0, 0};
  int stop_most [2] = '{0, 0};
  real capture_high_min [2] = '{1.0e9, 1.0e9};
  real capture_high_max [2] = '{0.0, 0.0};
  real spacing_min [2] = '{1.0e9, 1.0e9};
  real spacing_max [2] = '{0.0, 0.0};
  real latency_min [2] = '{1.0e9, 1.0e9};
  real latency_max [2] = '{0.0, 0.0};
  int capture_misses [2] = '{0, 0};
  logic capture_core;
  logic capture_rd;

  task automatic fail(input int domain, input int probe, input string window, input string what,
                      input int functional, input int scan, input int runts);
    violations = violations + 1;
    if (violations <= 40)
      $display("VIOLATION %s, phase %0d, %s probe %0d, %s window at %0.3f ns: %s (functional %0d, scan %0d, runts %0d)",
               order_name, phase, domain_name[domain], probe, window, $realtime, what, functional, scan, runts);
  endtask

  // one probe's window against the mode it should show
  int survey_kind;
  real survey_start;
  real survey_stop;
  event survey_request;

  task automatic judge_probe(input int domain, input int probe, input int functional, input int scan, input int runts,
                             input real first_rise, input real second_rise, input real narrowest, input real widest,
                             input real narrowest_runt);
    logic expect_pulses;
    real period;
    period = domain_period[domain];
    expect_pulses = (domain == 0) ? capture_core : capture_rd;

    if (runts != 0)
      fail(domain, probe, "any", $sformatf("runt of %0.3f ns", narrowest_runt), functional, scan, runts);

    case (survey_kind)
      FUNC: begin
        if (scan != 0 || functional == 0)
          fail(domain, probe, "func", "functional clock not running alone", functional, scan, runts);
      end
      STOP: begin
        if (scan != 0)
          fail(domain, probe, "entry", "scan pulse before shift", functional, scan, runts);
        if (functional > STOP_LIMIT)
          fail(domain, probe, "entry", "functional clock did not stop", functional, scan, runts);
        if (functional > stop_most[domain])
          stop_most[domain] = functional;
      end
      SHIFT: begin
        if (functional != 0 || scan != SHIFT_PULSES)
          fail(domain, probe, "shift", "shift pulses differ from scan_clk", functional, scan, runts);
      end
      CAPTURE: begin
        if (scan != 0)
          fail(domain, probe, "capture", "scan pulse passed", functional, scan, runts);
        if (functional != (expect_pulses ? 2 : 0)) begin
          capture_misses[domain] = capture_misses[domain] + 1;
          fail(domain, probe, "capture", expect_pulses ? "not exactly two pulses" : "pulse with test_occ off",
               functional, scan, runts);
        end
        if (expect_pulses && functional == 2) begin
          if (second_rise - first_rise < period - TOLERANCE || second_rise - first_rise > period + TOLERANCE)
            fail(domain, probe, "capture", $sformatf("pulse spacing %0.3f ns", second_rise - first_rise),
                 functional, scan, runts);
          if (narrowest < capture_high_min[domain])
            capture_high_min[domain] = narrowest;
          if (widest > capture_high_max[domain])
            capture_high_max[domain] = widest;
          if (second_rise - first_rise < spacing_min[domain])
            spacing_min[domain] = second_rise - first_rise;
          if (second_rise - first_rise > spacing_max[domain])
            spacing_max[domain] = second_rise - first_rise;
          if ((first_rise - survey_start) / period < latency_min[domain])
            latency_min[domain] = (first_rise - survey_start) / period;
          if ((first_rise - survey_start) / period > latency_max[domain])
            latency_max[domain] = (first_rise - survey_start) / period;
        end
      end
      RESUME: begin
        if (scan != 0 || functional == 0)
          fail(domain, probe, "exit", "functional clock did not resume alone", functional, scan, runts);
      end
      default: begin
        if (scan != 0)
          fail(domain, probe, "abort", "scan pulse passed", functional, scan, runts);
      end
    endcase
  endtask

  // monitors
  int unknown_edges;
  event unknown_request;

  for (genvar i = 0; i < CORE_PROBES; i++) begin : g_core
    occ_pulse_monitor #(.PERIOD(CORE_PERIOD), .TOLERANCE(TOLERANCE)) watch (.clk(core_probe[i]));

    always @(survey_request) begin
      watch.survey(survey_start, survey_stop);
      judge_probe(0, i, watch.functional, watch.scan, watch.runts, watch.first_rise, watch.second_rise,
                  watch.narrowest, watch.widest, watch.narrowest_runt);
    end

    always @(unknown_request)
      unknown_edges = unknown_edges + watch.unknown_edges;
  end

  for (genvar i = 0; i < RD_PROBES; i++) begin : g_rd
    occ_pulse_monitor #(.PERIOD(RD_PERIOD), .TOLERANCE(TOLERANCE)) watch (.clk(rd_probe[i]));

    always @(survey_request) begin
      watch.survey(survey_start, survey_stop);
      judge_probe(1, i, watch.functional, watch.scan, watch.runts, watch.first_rise, watch.second_rise,
                  watch.narrowest, watch.widest, watch.narrowest_runt);
    end

    always @(unknown_request)
      unknown_edges = unknown_edges + watch.unknown_edges;
  end

  // The surveys run in the monitors' own processes, and the #0 lets them all finish first.
  task automatic judge(input int kind, input real start, input real stop);
    survey_kind = kind;
    survey_start = start;
    survey_stop = stop;
    -> survey_request;
    #0;
    if (kind == CAPTURE) begin
      if (capture_core)
        pulsed_captures[0] = pulsed_captures[0] + 1;
      else
        quiet_captures[0] = quiet_captures[0] + 1;
      if (capture_rd)
        pulsed_captures[1] = pulsed_captures[1] + 1;
      else
        quiet_captures[1] = quiet_captures[1] + 1;
    end
  endtask

  task automatic count_unknown_edges();
    unknown_edges = 0;
    -> unknown_request;
    #0;
  endtask

  // tester steps
  real window_start;

  task automatic scan_pulse();
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2);
    scan_clk = 1'b0;
    #(SCAN_PERIOD / 2);
  endtask

  task automatic shift(input logic next_core, input logic next_rd);
    real shift_start;
    shift_start = $realtime;
    for (int pulse = 0; pulse < SHIFT_PULSES; pulse++) begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      if (pulse == 1) begin
        test_occ_core = next_core;
        test_occ_rd = next_rd;
      end
      #(SCAN_PERIOD / 2);
    end
    judge(SHIFT, shift_start, $realtime);
  endtask

  task automatic raise_scan_enable(input int kind);
    test_se = 1'b1;
    #(8 * SLOW_PERIOD);
    judge(kind, window_start, $realtime);
  endtask

  task automatic capture();
    test_se = 1'b0;
    window_start = $realtime;
    capture_core = test_occ_core;
    capture_rd = test_occ_rd;
    captures = captures + 1;
    #(20 * SLOW_PERIOD);
    scan_pulse();
  endtask

  task automatic enter(input real delay);
    window_start = $realtime;
    judge(FUNC, window_start - 10 * SLOW_PERIOD, window_start);
    test_mode = 1'b1;
    #(delay);
  endtask

  task automatic leave(input int kind);
    test_mode = 1'b0;
    judge(kind, window_start, $realtime);
    window_start = $realtime;
    #(30 * SLOW_PERIOD);
    judge(RESUME, window_start, $realtime);
  endtask

  task automatic capture_rounds();
    shift(1'b1, 1'b0);
    capture();
    raise_scan_enable(CAPTURE);
    shift(1'b0, 1'b1);
    capture();
    raise_scan_enable(CAPTURE);
    shift(1'b0, 1'b0);
    capture();
    raise_scan_enable(CAPTURE);
    shift(1'b1, 1'b1);
    capture();
    leave(CAPTURE);
    test_occ_core = 1'b0;
    test_occ_rd = 1'b0;
  endtask

  task automatic run_order(input int order, input real align_period);
    sequences = sequences + 1;
    case (order)
      0: begin
        order_name = "test_se one cycle after test_mode";
        enter(align_period);
        raise_scan_enable(STOP);
        capture_rounds();
      end
      1: begin
        order_name = "test_se long after test_mode";
        enter(20 * SLOW_PERIOD);
        raise_scan_enable(STOP);
        capture_rounds();
      end
      2: begin
        order_name = "test_se within a cycle of test_mode";
        enter((0.1 + 0.2 * (phase % 5)) * align_period);
        raise_scan_enable(STOP);
        capture_rounds();
      end
      3: begin
        order_name = "test_mode without shift, test_occ set";
        test_occ_core = 1'b1;
        test_occ_rd = 1'b1;
        enter(20 * SLOW_PERIOD);
        scan_pulse();
        leave(STOP);
        test_occ_core = 1'b0;
        test_occ_rd = 1'b0;
      end
      default: begin
        order_name = "test_mode falls one cycle after test_se";
        enter(3 * SLOW_PERIOD);
        raise_scan_enable(STOP);
        shift(1'b1, 1'b1);
        test_se = 1'b0;
        window_start = $realtime;
        #(align_period);
        leave(ABORT);
        test_occ_core = 1'b0;
        test_occ_rd = 1'b0;
      end
    endcase
  endtask

  int phases = 48;
  int unknown_at_release;

  initial begin
    void'($value$plusargs("phases=%d", phases));

    #320;
    rst_core_n = 1'b1;
    rst_rd_n = 1'b1;
    rst_reg_n = 1'b1;
    #(40 * SLOW_PERIOD);
    count_unknown_edges();
    unknown_at_release = unknown_edges;

    // swept phases against each functional clock
    for (int order = 0; order < 5; order++) begin
      for (phase = 0; phase < 2 * phases; phase++) begin
        if (phase % 2 == 0) begin
          @(posedge clk_core);
          #((phase / 2) * CORE_PERIOD / phases + 0.1);
          run_order(order, CORE_PERIOD);
        end else begin
          @(posedge clk_rd);
          #((phase / 2) * RD_PERIOD / phases + 0.1);
          run_order(order, RD_PERIOD);
        end
      end
    end

    for (int domain = 0; domain < 2; domain++)
      $display("FIGURE %s at %0d clock pins: %0d captures with test_occ set and %0d without, %0d probe windows off two or none, capture high %0.3f to %0.3f ns, spacing %0.3f to %0.3f ns (period %0.3f), first pulse %0.2f to %0.2f cycles after test_se falls, at most %0d pulses after test_mode rises",
               domain_name[domain], (domain == 0) ? CORE_PROBES : RD_PROBES, pulsed_captures[domain],
               quiet_captures[domain], capture_misses[domain], capture_high_min[domain], capture_high_max[domain],
               spacing_min[domain], spacing_max[domain], domain_period[domain], latency_min[domain],
               latency_max[domain], stop_most[domain]);

    count_unknown_edges();
    if (unknown_edges != unknown_at_release) begin
      violations = violations + 1;
      $display("VIOLATION unknown level on a clock pin behind an OCC (%0d edges)", unknown_edges - unknown_at_release);
    end

    if (violations == 0)
      $display("OCC NETLIST PASS: %0d sequences, %0d captures at %0d clock pins, %0d phases per clock, 0 violations",
               sequences, captures, CORE_PROBES + RD_PROBES, phases);
    else
      $display("OCC NETLIST FAIL: %0d violations over %0d sequences and %0d captures", violations, sequences, captures);
    $finish;
  end
endmodule

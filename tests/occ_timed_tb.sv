// OCC pulse widths at the OCC outputs and clock pins of a final pdaf_top netlist with SDF delays
//
// Criterion: every high phase and every low phase at a watched pin, from reset
// release to the end of the run, must last at least half of the functional
// period less its setup uncertainty: (period - setup uncertainty) / 2 of
// clk_core and of clk_rd, as the SDC states them. The run prints each limit. A
// narrower phase at a mode change counts as a glitch. A capture window must
// hold exactly two functional pulses, one period apart, when the domain's
// test_occ is set and none otherwise, and no scan pulse. The other windows keep
// the rules of the zero-delay bench.
//
// The clock figures come from scripts/clock_figures.py as the defines
// PDAF_CORE_PERIOD, PDAF_CORE_SETUP_UNCERTAINTY, PDAF_RD_PERIOD,
// PDAF_RD_SETUP_UNCERTAINTY, PDAF_REG_PERIOD and PDAF_SCAN_PERIOD, periods from
// design.json checked against the SDC and uncertainties from the SDC. The
// bench has no defaults for them: it does not compile without them.
// OCC_CORE_PERIOD and OCC_RD_PERIOD may drive a clock at another period than
// the constrained one, against the same limits, to see the criterion fail.
`timescale 1ns/1fs

`ifndef OCC_CORE_PERIOD
`define OCC_CORE_PERIOD `PDAF_CORE_PERIOD
`endif
`ifndef OCC_RD_PERIOD
`define OCC_RD_PERIOD `PDAF_RD_PERIOD
`endif

module occ_timed_monitor #(
  parameter real PERIOD = `PDAF_CORE_PERIOD,
  parameter real LIMIT = (`PDAF_CORE_PERIOD - `PDAF_CORE_SETUP_UNCERTAINTY) / 2,
  parameter real SCAN_HIGH = `PDAF_SCAN_PERIOD / 2
) (
  input logic clk
);
  localparam int DEPTH = 4096;

  // Scan pulses are told apart by width alone, and the clock paths move an edge by far less than this.
  localparam real SCAN_MARGIN = 1.0;

  real rise_at [DEPTH];
  real fall_at [DEPTH];
  int pulses = 0;
  int unknown_edges = 0;
  real rise_time = 0.0;
  logic level = 1'bx;

  // pulse log
  always @(clk) begin
    if (clk === 1'b1) begin
      if (level !== 1'b1)
        rise_time = $realtime;
    end else if (clk === 1'b0) begin
      if (level === 1'b1) begin
        rise_at[pulses % DEPTH] = rise_time;
        fall_at[pulses % DEPTH] = $realtime;
        pulses = pulses + 1;
      end
    end else begin
      unknown_edges = unknown_edges + 1;
    end
    level = clk;
  end

  // window survey
  int functional;
  int scan;
  int runts;
  real first_rise;
  real second_rise;
  real high_min;
  real low_min;
  real capture_high_min;
  real capture_low_min;
  real narrowest_runt;

  task automatic survey(input real start, input real stop, input real released);
    int index;
    real high;
    real low;
    functional = 0;
    scan = 0;
    runts = 0;
    first_rise = -1.0;
    second_rise = -1.0;
    high_min = 1.0e9;
    low_min = 1.0e9;
    capture_high_min = 1.0e9;
    capture_low_min = 1.0e9;
    narrowest_runt = 1.0e9;

    index = pulses - 1;
    while (index >= 0 && index > pulses - DEPTH && rise_at[index % DEPTH] >= start)
      index = index - 1;

    for (index = index + 1; index < pulses; index = index + 1) begin
      if (rise_at[index % DEPTH] >= stop)
        break;
      high = fall_at[index % DEPTH] - rise_at[index % DEPTH];
      low = (index > 0 && fall_at[(index - 1) % DEPTH] >= released) ? rise_at[index % DEPTH] - fall_at[(index - 1) % DEPTH] : 1.0e9;

      if (high < high_min)
        high_min = high;
      if (low < low_min)
        low_min = low;

      if (high < LIMIT || low < LIMIT) begin
        runts = runts + 1;
        if (high < narrowest_runt)
          narrowest_runt = high;
        if (low < narrowest_runt)
          narrowest_runt = low;
      end

      // Pulses are sorted by their high time, and their phases were judged above.
      if (high >= PERIOD / 4 && high <= 3 * PERIOD / 4) begin
        functional = functional + 1;
        if (functional == 1)
          first_rise = rise_at[index % DEPTH];
        if (functional == 2) begin
          second_rise = rise_at[index % DEPTH];
          capture_low_min = low;
        end
        if (high < capture_high_min)
          capture_high_min = high;
      end else if (high >= SCAN_HIGH - SCAN_MARGIN && high <= SCAN_HIGH + SCAN_MARGIN) begin
        scan = scan + 1;
      end else if (high >= LIMIT && low >= LIMIT) begin
        runts = runts + 1;
        if (high < narrowest_runt)
          narrowest_runt = high;
      end
    end
  endtask
endmodule


// The OCC mux's select arc carries one delay in Icarus, which is exact only while
// both data inputs are equal, so a select move with unequal inputs fails the run.
module occ_select_guard (
  input logic select,
  input logic a0,
  input logic a1
);
  logic level = 1'bx;

  always @(select) begin
    if ((select === 1'b0 || select === 1'b1) && (level === 1'b0 || level === 1'b1)) begin
      occ_timed_tb.select_moves = occ_timed_tb.select_moves + 1;
      if (a0 !== a1)
        occ_timed_tb.select_unsafe = occ_timed_tb.select_unsafe + 1;
    end
    level = select;
  end
endmodule


module occ_timed_tb;
  localparam real CORE_PERIOD = `OCC_CORE_PERIOD;
  localparam real RD_PERIOD = `OCC_RD_PERIOD;
  localparam real REG_PERIOD = `PDAF_REG_PERIOD;
  localparam real SCAN_PERIOD = `PDAF_SCAN_PERIOD;
  // the slower of the two functional clocks, for waits that both domains must see
  localparam real SLOW_PERIOD = (CORE_PERIOD > RD_PERIOD) ? CORE_PERIOD : RD_PERIOD;
  // the constrained periods and setup uncertainties, whatever the clocks run at
  localparam real CORE_CONSTRAINED_PERIOD = `PDAF_CORE_PERIOD;
  localparam real CORE_SETUP_UNCERTAINTY = `PDAF_CORE_SETUP_UNCERTAINTY;
  localparam real RD_CONSTRAINED_PERIOD = `PDAF_RD_PERIOD;
  localparam real RD_SETUP_UNCERTAINTY = `PDAF_RD_SETUP_UNCERTAINTY;
  localparam real CORE_LIMIT = (CORE_CONSTRAINED_PERIOD - CORE_SETUP_UNCERTAINTY) / 2;
  localparam real RD_LIMIT = (RD_CONSTRAINED_PERIOD - RD_SETUP_UNCERTAINTY) / 2;
  localparam real TOLERANCE = 0.02;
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

  // delays
  string sdf_file;
  string corner = "unnamed";
  int select_moves = 0;
  int select_unsafe = 0;

  initial begin
    void'($value$plusargs("corner=%s", corner));
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("OCC TIMED FAIL: no +sdf= file given");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
  end

  // OCC outputs, the clock pins behind them and the select guards
  `include "probes.svh"
  `include "timed.svh"

  // run state and figures, index 0 for clk_core and 1 for clk_rd, then 0 for the OCC output and 1 for the clock pins
  string order_name;
  string domain_name [2] = '{"clk_core", "clk_rd"};
  real domain_period [2] = '{CORE_PERIOD, RD_PERIOD};
  real domain_limit [2] = '{CORE_LIMIT, RD_LIMIT};
  real released = 1.0e9;
  int phase;
  int violations = 0;
  int sequences = 0;
  int captures = 0;
  int pulsed_captures [2] = '{0, 0};
  int quiet_captures [2] = '{0, 0};
  int capture_pulses [2] = '{0, 0};
  int capture_misses [2] = '{0, 0};
  int stop_most [2] = '{0, 0};
  real capture_high_min [2][2] = '{'{1.0e9, 1.0e9}, '{1.0e9, 1.0e9}};
  real capture_low_min [2][2] = '{'{1.0e9, 1.0e9}, '{1.0e9, 1.0e9}};
  real high_min [2][2] = '{'{1.0e9, 1.0e9}, '{1.0e9, 1.0e9}};
  real low_min [2][2] = '{'{1.0e9, 1.0e9}, '{1.0e9, 1.0e9}};
  real spacing_min [2] = '{1.0e9, 1.0e9};
  real spacing_max [2] = '{0.0, 0.0};
  logic capture_core;
  logic capture_rd;

  task automatic fail(input int domain, input int probe, input string window, input string what,
                      input int functional, input int scan, input int runts);
    string pin;
    pin = "OCC output";
    if (probe >= 0)
      pin = $sformatf("probe %0d", probe);
    violations = violations + 1;
    if (violations <= 40)
      $display("VIOLATION %s, phase %0d, %s %s, %s window at %0.3f ns: %s (functional %0d, scan %0d, narrow %0d)",
               order_name, phase, domain_name[domain], pin, window, $realtime, what, functional, scan, runts);
  endtask

  // one pin's window against the mode it should show
  int survey_kind;
  real survey_start;
  real survey_stop;
  event survey_request;

  task automatic judge_probe(input int domain, input int probe, input int functional, input int scan, input int runts,
                             input real first_rise, input real second_rise, input real window_high,
                             input real window_low, input real pulse_high, input real pulse_low,
                             input real narrowest_runt);
    logic expect_pulses;
    int place;
    real period;
    period = domain_period[domain];
    place = (probe < 0) ? 0 : 1;
    expect_pulses = (domain == 0) ? capture_core : capture_rd;

    if (window_high < high_min[domain][place])
      high_min[domain][place] = window_high;
    if (window_low < low_min[domain][place])
      low_min[domain][place] = window_low;
    if (runts != 0)
      fail(domain, probe, "any", $sformatf("phase of %0.3f ns, below %0.4f ns", narrowest_runt, domain_limit[domain]),
           functional, scan, runts);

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
        if (place == 1)
          capture_pulses[domain] = capture_pulses[domain] + functional;
        if (expect_pulses && functional == 2) begin
          if (second_rise - first_rise < period - TOLERANCE || second_rise - first_rise > period + TOLERANCE)
            fail(domain, probe, "capture", $sformatf("pulse spacing %0.3f ns", second_rise - first_rise),
                 functional, scan, runts);
          if (pulse_high < capture_high_min[domain][place])
            capture_high_min[domain][place] = pulse_high;
          if (pulse_low < capture_low_min[domain][place])
            capture_low_min[domain][place] = pulse_low;
          if (second_rise - first_rise < spacing_min[domain])
            spacing_min[domain] = second_rise - first_rise;
          if (second_rise - first_rise > spacing_max[domain])
            spacing_max[domain] = second_rise - first_rise;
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

  // monitors, the first on the OCC output
  int unknown_edges;
  event unknown_request;

  wire core_output = `OCC_CORE_OUTPUT;
  wire [CORE_PROBES:0] core_pins = {core_probe, core_output};

  for (genvar i = 0; i <= CORE_PROBES; i++) begin : g_core
    occ_timed_monitor #(.PERIOD(CORE_PERIOD), .LIMIT(CORE_LIMIT)) watch (.clk(core_pins[i]));

    always @(survey_request) begin
      watch.survey(survey_start, survey_stop, released);
      judge_probe(0, i - 1, watch.functional, watch.scan, watch.runts, watch.first_rise, watch.second_rise,
                  watch.high_min, watch.low_min, watch.capture_high_min, watch.capture_low_min, watch.narrowest_runt);
    end

    always @(unknown_request)
      unknown_edges = unknown_edges + watch.unknown_edges;
  end

  wire rd_output = `OCC_RD_OUTPUT;
  wire [RD_PROBES:0] rd_pins = {rd_probe, rd_output};

  for (genvar i = 0; i <= RD_PROBES; i++) begin : g_rd
    occ_timed_monitor #(.PERIOD(RD_PERIOD), .LIMIT(RD_LIMIT)) watch (.clk(rd_pins[i]));

    always @(survey_request) begin
      watch.survey(survey_start, survey_stop, released);
      judge_probe(1, i - 1, watch.functional, watch.scan, watch.runts, watch.first_rise, watch.second_rise,
                  watch.high_min, watch.low_min, watch.capture_high_min, watch.capture_low_min, watch.narrowest_runt);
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

  // insertion from the port to the OCC output and to the last clock pin, zero when no delay was annotated
  real insertion [2][2];

  task automatic measure_insertion();
    real start;
    @(posedge clk_core);
    start = $realtime;
    @(posedge core_output);
    insertion[0][0] = $realtime - start;
    @(posedge clk_core);
    start = $realtime;
    @(posedge core_probe[CORE_PROBES - 1]);
    insertion[0][1] = $realtime - start;
    @(posedge clk_rd);
    start = $realtime;
    @(posedge rd_output);
    insertion[1][0] = $realtime - start;
    @(posedge clk_rd);
    start = $realtime;
    @(posedge rd_probe[RD_PROBES - 1]);
    insertion[1][1] = $realtime - start;
  endtask

  int phases = 48;
  int unknown_at_release;
  string place_name [2] = '{"OCC output", "clock pins"};

  initial begin
    void'($value$plusargs("phases=%d", phases));

    #320;
    rst_core_n = 1'b1;
    rst_rd_n = 1'b1;
    rst_reg_n = 1'b1;
    #(40 * SLOW_PERIOD);
    released = $realtime - 20 * SLOW_PERIOD;
    measure_insertion();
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

    for (int domain = 0; domain < 2; domain++) begin
      for (int place = 0; place < 2; place++)
        $display("FIGURE %s %s %s: capture high min %0.3f ns, capture low min %0.3f ns, any window high min %0.3f ns, low min %0.3f ns, limit %0.4f ns",
                 corner, domain_name[domain], place_name[place], capture_high_min[domain][place],
                 capture_low_min[domain][place], high_min[domain][place], low_min[domain][place],
                 domain_limit[domain]);
      $display("FIGURE %s %s counts: %0d captures with test_occ set and %0d without, %0d capture pulses at %0d clock pins, %0d pin windows off two or none, spacing %0.3f to %0.3f ns (period %0.3f), at most %0d pulses after test_mode rises",
               corner, domain_name[domain], pulsed_captures[domain], quiet_captures[domain], capture_pulses[domain],
               (domain == 0) ? CORE_PROBES : RD_PROBES, capture_misses[domain], spacing_min[domain],
               spacing_max[domain], domain_period[domain], stop_most[domain]);
    end

    for (int domain = 0; domain < 2; domain++) begin
      $display("FIGURE %s %s insertion: %0.3f ns to the OCC output, %0.3f ns to the last clock pin",
               corner, domain_name[domain], insertion[domain][0], insertion[domain][1]);
      if (insertion[domain][0] < 0.05 || insertion[domain][1] <= insertion[domain][0]) begin
        violations = violations + 1;
        $display("VIOLATION %s insertion shows no annotated delay", domain_name[domain]);
      end
    end
    $display("FIGURE %s OCC select: %0d moves, %0d with unequal mux inputs", corner, select_moves, select_unsafe);

    count_unknown_edges();
    if (unknown_edges != unknown_at_release) begin
      violations = violations + 1;
      $display("VIOLATION unknown level on a watched clock pin (%0d edges)", unknown_edges - unknown_at_release);
    end
    if (select_moves == 0 || select_unsafe != 0) begin
      violations = violations + 1;
      $display("VIOLATION OCC select moved %0d times, %0d of them with unequal mux inputs", select_moves, select_unsafe);
    end
    for (int domain = 0; domain < 2; domain++)
      if (pulsed_captures[domain] == 0 || capture_high_min[domain][0] > 1.0e8 || capture_high_min[domain][1] > 1.0e8) begin
        violations = violations + 1;
        $display("VIOLATION no capture pulse measured on %s", domain_name[domain]);
      end

    if (violations == 0)
      $display("OCC TIMED PASS: %s, %0d sequences, %0d captures at %0d clock pins and 2 OCC outputs, %0d phases per clock, %0d select moves, 0 violations",
               corner, sequences, captures, CORE_PROBES + RD_PROBES, phases, select_moves);
    else
      $display("OCC TIMED FAIL: %s, %0d violations over %0d sequences and %0d captures", corner, violations, sequences,
               captures);
    $finish;
  end
endmodule

// OCC pulse check of pdaf_occ alone and inside pdaf_top
//
// The clock periods come from scripts/clock_figures.py as the defines
// PDAF_CORE_PERIOD, PDAF_RD_PERIOD, PDAF_REG_PERIOD and PDAF_SCAN_PERIOD, taken
// from design.json and checked against the SDC. The bench has no defaults for
// them: it does not compile without them.
`timescale 1ns/1ps

module occ_pulse_monitor #(
  parameter real PERIOD = `PDAF_CORE_PERIOD,
  parameter real SCAN_HIGH = `PDAF_SCAN_PERIOD / 2,
  parameter real TOLERANCE = 0.02
) (
  input logic clk
);
  localparam int DEPTH = 4096;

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
  real narrowest;
  real widest;
  real narrowest_runt;

  task automatic survey(input real start, input real stop);
    int index;
    real high;
    real low;
    functional = 0;
    scan = 0;
    runts = 0;
    first_rise = -1.0;
    second_rise = -1.0;
    narrowest = 1.0e9;
    widest = 0.0;
    narrowest_runt = 1.0e9;

    index = pulses - 1;
    while (index >= 0 && index > pulses - DEPTH && rise_at[index % DEPTH] >= start)
      index = index - 1;

    for (index = index + 1; index < pulses; index = index + 1) begin
      if (rise_at[index % DEPTH] >= stop)
        break;
      high = fall_at[index % DEPTH] - rise_at[index % DEPTH];
      low = (index > 0) ? rise_at[index % DEPTH] - fall_at[(index - 1) % DEPTH] : PERIOD;

      if (low < PERIOD / 2 - TOLERANCE) begin
        runts = runts + 1;
        if (low < narrowest_runt)
          narrowest_runt = low;
      end else if (high >= PERIOD / 2 - TOLERANCE && high <= PERIOD / 2 + TOLERANCE) begin
        functional = functional + 1;
        if (functional == 1)
          first_rise = rise_at[index % DEPTH];
        if (functional == 2)
          second_rise = rise_at[index % DEPTH];
        if (high < narrowest)
          narrowest = high;
        if (high > widest)
          widest = high;
      end else if (high >= SCAN_HIGH - TOLERANCE && high <= SCAN_HIGH + TOLERANCE) begin
        scan = scan + 1;
      end else begin
        runts = runts + 1;
        if (high < narrowest_runt)
          narrowest_runt = high;
      end
    end
  endtask
endmodule


module occ_tb;
  localparam real CORE_PERIOD = `PDAF_CORE_PERIOD;
  localparam real RD_PERIOD = `PDAF_RD_PERIOD;
  localparam real REG_PERIOD = `PDAF_REG_PERIOD;
  localparam real SCAN_PERIOD = `PDAF_SCAN_PERIOD;
  // the slower of the two functional clocks, for waits that both domains must see
  localparam real SLOW_PERIOD = (CORE_PERIOD > RD_PERIOD) ? CORE_PERIOD : RD_PERIOD;
  localparam real TOLERANCE = 0.02;
  localparam int MONITORS = 4;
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

  // units under test
  logic alone_core_clk;
  logic alone_rd_clk;
  logic top_core_clk;
  logic top_rd_clk;

  pdaf_occ u_alone_core (
    .clk_in    (clk_core),
    .scan_clk  (scan_clk),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .test_se   (test_se),
    .test_occ  (test_occ_core),
    .clk_out   (alone_core_clk)
  );

  pdaf_occ u_alone_rd (
    .clk_in    (clk_rd),
    .scan_clk  (scan_clk),
    .rst_n     (rst_rd_n),
    .test_mode (test_mode),
    .test_se   (test_se),
    .test_occ  (test_occ_rd),
    .clk_out   (alone_rd_clk)
  );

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

  assign top_core_clk = dut.u_occ_core.clk_out;
  assign top_rd_clk = dut.u_occ_rd.clk_out;

  occ_pulse_monitor #(.PERIOD(CORE_PERIOD), .TOLERANCE(TOLERANCE)) watch_alone_core (.clk(alone_core_clk));
  occ_pulse_monitor #(.PERIOD(RD_PERIOD), .TOLERANCE(TOLERANCE)) watch_alone_rd (.clk(alone_rd_clk));
  occ_pulse_monitor #(.PERIOD(CORE_PERIOD), .TOLERANCE(TOLERANCE)) watch_top_core (.clk(top_core_clk));
  occ_pulse_monitor #(.PERIOD(RD_PERIOD), .TOLERANCE(TOLERANCE)) watch_top_rd (.clk(top_rd_clk));

  // survey results of one monitor
  int functional;
  int scan;
  int runts;
  real first_rise;
  real second_rise;
  real narrowest;
  real widest;
  real narrowest_runt;
  real period;
  string name;

  task automatic survey(input int monitor, input real start, input real stop);
    case (monitor)
      0: begin
        watch_alone_core.survey(start, stop);
        functional = watch_alone_core.functional;
        scan = watch_alone_core.scan;
        runts = watch_alone_core.runts;
        first_rise = watch_alone_core.first_rise;
        second_rise = watch_alone_core.second_rise;
        narrowest = watch_alone_core.narrowest;
        widest = watch_alone_core.widest;
        narrowest_runt = watch_alone_core.narrowest_runt;
        period = CORE_PERIOD;
        name = "pdaf_occ clk_core";
      end
      1: begin
        watch_alone_rd.survey(start, stop);
        functional = watch_alone_rd.functional;
        scan = watch_alone_rd.scan;
        runts = watch_alone_rd.runts;
        first_rise = watch_alone_rd.first_rise;
        second_rise = watch_alone_rd.second_rise;
        narrowest = watch_alone_rd.narrowest;
        widest = watch_alone_rd.widest;
        narrowest_runt = watch_alone_rd.narrowest_runt;
        period = RD_PERIOD;
        name = "pdaf_occ clk_rd";
      end
      2: begin
        watch_top_core.survey(start, stop);
        functional = watch_top_core.functional;
        scan = watch_top_core.scan;
        runts = watch_top_core.runts;
        first_rise = watch_top_core.first_rise;
        second_rise = watch_top_core.second_rise;
        narrowest = watch_top_core.narrowest;
        widest = watch_top_core.widest;
        narrowest_runt = watch_top_core.narrowest_runt;
        period = CORE_PERIOD;
        name = "u_occ_core";
      end
      default: begin
        watch_top_rd.survey(start, stop);
        functional = watch_top_rd.functional;
        scan = watch_top_rd.scan;
        runts = watch_top_rd.runts;
        first_rise = watch_top_rd.first_rise;
        second_rise = watch_top_rd.second_rise;
        narrowest = watch_top_rd.narrowest;
        widest = watch_top_rd.widest;
        narrowest_runt = watch_top_rd.narrowest_runt;
        period = RD_PERIOD;
        name = "u_occ_rd";
      end
    endcase
  endtask

  // run state and figures
  string order_name;
  int phase;
  int violations = 0;
  int sequences = 0;
  int captures = 0;
  int stop_most [MONITORS];
  real capture_high_min [MONITORS];
  real capture_high_max [MONITORS];
  real spacing_min [MONITORS];
  real spacing_max [MONITORS];
  real latency_min [MONITORS];
  real latency_max [MONITORS];
  logic capture_core;
  logic capture_rd;

  initial begin
    for (int monitor = 0; monitor < MONITORS; monitor++) begin
      stop_most[monitor] = 0;
      capture_high_min[monitor] = 1.0e9;
      capture_high_max[monitor] = 0.0;
      spacing_min[monitor] = 1.0e9;
      spacing_max[monitor] = 0.0;
      latency_min[monitor] = 1.0e9;
      latency_max[monitor] = 0.0;
    end
  end

  task automatic fail(input string window, input string what);
    violations = violations + 1;
    if (violations <= 40)
      $display("VIOLATION %s, phase %0d, %s window %s at %0.3f ns: %s (functional %0d, scan %0d, runts %0d)",
               order_name, phase, name, window, $realtime, what, functional, scan, runts);
  endtask

  task automatic judge(input int kind, input real start, input real stop);
    logic expect_pulses;
    for (int monitor = 0; monitor < MONITORS; monitor++) begin
      survey(monitor, start, stop);
      expect_pulses = (monitor % 2 == 0) ? capture_core : capture_rd;

      if (runts != 0)
        fail("any", $sformatf("runt of %0.3f ns", narrowest_runt));

      case (kind)
        FUNC: begin
          if (scan != 0 || functional == 0)
            fail("func", "functional clock not running alone");
        end
        STOP: begin
          if (scan != 0)
            fail("entry", "scan pulse before shift");
          if (functional > STOP_LIMIT)
            fail("entry", "functional clock did not stop");
          if (functional > stop_most[monitor])
            stop_most[monitor] = functional;
        end
        SHIFT: begin
          if (functional != 0 || scan != SHIFT_PULSES)
            fail("shift", "shift pulses differ from scan_clk");
        end
        CAPTURE: begin
          if (scan != 0)
            fail("capture", "scan pulse passed");
          if (functional != (expect_pulses ? 2 : 0))
            fail("capture", expect_pulses ? "not exactly two pulses" : "pulse with test_occ off");
          if (expect_pulses && functional == 2) begin
            if (second_rise - first_rise < period - TOLERANCE || second_rise - first_rise > period + TOLERANCE)
              fail("capture", $sformatf("pulse spacing %0.3f ns", second_rise - first_rise));
            if (narrowest < capture_high_min[monitor])
              capture_high_min[monitor] = narrowest;
            if (widest > capture_high_max[monitor])
              capture_high_max[monitor] = widest;
            if (second_rise - first_rise < spacing_min[monitor])
              spacing_min[monitor] = second_rise - first_rise;
            if (second_rise - first_rise > spacing_max[monitor])
              spacing_max[monitor] = second_rise - first_rise;
            if ((first_rise - start) / period < latency_min[monitor])
              latency_min[monitor] = (first_rise - start) / period;
            if ((first_rise - start) / period > latency_max[monitor])
              latency_max[monitor] = (first_rise - start) / period;
          end
        end
        RESUME: begin
          if (scan != 0 || functional == 0)
            fail("exit", "functional clock did not resume alone");
        end
        default: begin
          if (scan != 0)
            fail("abort", "scan pulse passed");
        end
      endcase
    end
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

  // runt demonstration, outside the tester rule
  int demo_runs = 0;
  int demo_runts = 0;
  real demo_narrowest = 1.0e9;
  real demo_earliest = 1.0e9;
  real demo_latest = -1.0e9;

  task automatic runt_demo(input real delay);
    real rise_time;
    enter(10 * SLOW_PERIOD);
    rise_time = $realtime;
    if (delay < 0.0) begin
      scan_clk = 1'b1;
      #(-delay);
      test_se = 1'b1;
      #(SCAN_PERIOD / 2 + delay);
      scan_clk = 1'b0;
    end else begin
      test_se = 1'b1;
      #(delay);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
    end
    #(8 * SLOW_PERIOD);
    demo_runs = demo_runs + 1;
    for (int monitor = 0; monitor < MONITORS; monitor++) begin
      survey(monitor, rise_time, $realtime);
      if (runts != 0) begin
        demo_runts = demo_runts + 1;
        if (narrowest_runt < demo_narrowest)
          demo_narrowest = narrowest_runt;
        if (delay < demo_earliest)
          demo_earliest = delay;
        if (delay > demo_latest)
          demo_latest = delay;
      end
    end
    test_se = 1'b0;
    #(20 * SLOW_PERIOD);
    test_mode = 1'b0;
    #(30 * SLOW_PERIOD);
  endtask

  int phases = 48;
  int unknown_at_release;
  int demo_steps = 24;

  initial begin
    void'($value$plusargs("phases=%d", phases));

    #320;
    rst_core_n = 1'b1;
    rst_rd_n = 1'b1;
    rst_reg_n = 1'b1;
    #(40 * SLOW_PERIOD);
    unknown_at_release = watch_alone_core.unknown_edges + watch_alone_rd.unknown_edges
                       + watch_top_core.unknown_edges + watch_top_rd.unknown_edges;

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

    // scan_clk pulse from 15 ns before test_se rises to the end of the low hold
    for (int step = 0; step < demo_steps; step++) begin
      @(posedge clk_core);
      #(step * 0.37);
      runt_demo(-15.0 + step * (8 * SLOW_PERIOD - SCAN_PERIOD / 2 + 15.0) / (demo_steps - 1));
    end

    for (int monitor = 0; monitor < MONITORS; monitor++) begin
      survey(monitor, 0.0, 0.0);
      $display("FIGURE %s: capture high %0.3f to %0.3f ns, spacing %0.3f to %0.3f ns (period %0.3f), first pulse %0.2f to %0.2f cycles after test_se falls, at most %0d pulses after test_mode rises",
               name, capture_high_min[monitor], capture_high_max[monitor], spacing_min[monitor], spacing_max[monitor],
               period, latency_min[monitor], latency_max[monitor], stop_most[monitor]);
    end
    if (watch_alone_core.unknown_edges + watch_alone_rd.unknown_edges + watch_top_core.unknown_edges
        + watch_top_rd.unknown_edges != unknown_at_release) begin
      violations = violations + 1;
      $display("VIOLATION unknown level on an OCC output");
    end
    $display("DEMO scan_clk pulse within the low hold after test_se rises: runt on %0d of %0d outputs over %0d offsets, narrowest %0.3f ns, for pulses starting %0.1f to %0.1f ns after test_se (not a failure, the tester rule forbids it)",
             demo_runts, demo_runs * MONITORS, demo_runs, demo_narrowest, demo_earliest, demo_latest);

    if (violations == 0)
      $display("OCC PASS: %0d sequences, %0d captures on each of 4 OCC outputs, %0d phases per clock, 0 violations", sequences, captures, phases);
    else
      $display("OCC FAIL: %0d violations over %0d sequences and %0d captures", violations, sequences, captures);
    $finish;
  end

  initial begin
    #5ms;
    $display("OCC FAIL: watchdog");
    $finish;
  end
endmodule

// Self-checking top-level testbench of pdaf_top
`timescale 1ns / 1ps

module pdaf_tb;
  import pdaf_tb_pkg::*;

  // register map
  localparam int CTRL = 'h000;
  localparam int BAND_ROWS = 'h001;
  localparam int FRAME_ROWS = 'h002;
  localparam int BLACK_LEVEL = 'h003;
  localparam int GAIN_INDEX = 'h004;
  localparam int GAIN_LO = 'h005;
  localparam int GAIN_HI = 'h006;
  localparam int STATUS = 'h008;
  localparam int ROWS_ACCEPTED = 'h010;
  localparam int BANDS = 'h011;
  localparam int ROW_CYCLES = 'h012;
  localparam int BAND_CYCLES = 'h013;
  localparam int ROWS_DROPPED = 'h014;
  localparam int ROWS_DISCARDED = 'h015;
  localparam int ID = 'h01F;

  // limits
  localparam int ROW_CYCLES_LIMIT = 1030;
  localparam int BAND_CYCLES_LIMIT = 1300;
  localparam int LATENCY_LIMIT = 2800;
  localparam int ROW_GAP = 100;

  // pixel tags
  localparam int IMAGE = 0;
  localparam int PD = 1;
  localparam int RESERVED = 2;
  localparam int START = 3;

  // gain patterns
  localparam int GAINS_RANDOM = 0;
  localparam int GAINS_FULL_SCALE = 1;

  // clocks and resets
  real given_period = 8.474;
  real core_period;
  real core_periods[$];
  string figure_suffix = "";
  logic clk_core = 0;
  logic clk_rd = 0;
  logic clk_reg = 0;
  logic scan_clk = 0;
  logic rst_core_n = 0;
  logic rst_rd_n = 0;
  logic rst_reg_n = 0;
  logic test_mode = 0;
  logic test_se = 0;
  logic [7:0] test_si = 0;
  logic test_occ_core = 0;
  logic test_occ_rd = 0;

  // ports
  logic pix_valid = 0;
  logic [1:0] pix_tag = 0;
  logic [47:0] pix_data = 0;
  logic crv_valid;
  logic crv_ready = 1;
  logic [31:0] crv_data;
  logic crv_last;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [9:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] test_so;

  pdaf_top dut (
    .clk_rd        (clk_rd),
    .rst_rd_n      (rst_rd_n),
    .pix_valid     (pix_valid),
    .pix_tag       (pix_tag),
    .pix_data      (pix_data),
    .crv_valid     (crv_valid),
    .crv_ready     (crv_ready),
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
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .test_se       (test_se),
    .test_si       (test_si),
    .test_so       (test_so),
    .test_occ_core (test_occ_core),
    .test_occ_rd   (test_occ_rd)
  );

  // +core_period_ns=P1,P2 runs the test once at each clk_core period and
  // overrides +period_ns, which sign-off appends to every run
  function automatic void read_core_periods();
    string text;
    int from;
    void'($value$plusargs("period_ns=%f", given_period));
    core_periods.delete();
    if ($value$plusargs("core_period_ns=%s", text)) begin
      from = 0;
      for (int i = 0; i <= text.len(); i++) begin
        if (i == text.len() || text[i] == ",") begin
          core_periods.push_back(text.substr(from, i - 1).atoreal());
          from = i + 1;
        end
      end
    end
    if (core_periods.size() == 0)
      core_periods.push_back(given_period);
  endfunction

  initial begin
    read_core_periods();
    core_period = core_periods[0];
    #1.7;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.9;
    forever #4.1665 clk_rd = ~clk_rd;
  end

  initial begin
    #3.3;
    forever #10.0 clk_reg = ~clk_reg;
  end

  // scan_clk runs free until the test-mode run takes it over
  bit scan_free = 1;

  task automatic free_scan();
    while (scan_free) begin
      scan_clk = 1;
      #20.0;
      scan_clk = 0;
      #20.0;
    end
  endtask

  initial begin
    #7.1;
    free_scan();
  end

  longint core_cycle = 0;
  longint rd_cycle = 0;
  longint reg_cycle = 0;

  always @(posedge clk_rd)
    rd_cycle++;

  // run state
  string test_name = "workload";
  string label = "workload";
  int errors = 0;
  Random random;
  Random ready_random;
  Engine engine;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("BENCH FAIL %0.1f ns [%s] %s", $realtime, label, message);
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns [%s] %s", $realtime, label, message);
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_rd(int cycles);
    repeat (cycles) @(posedge clk_rd);
  endtask

  task automatic wait_reg(int cycles);
    repeat (cycles) @(posedge clk_reg);
  endtask

  // the register domain runs on scan_clk while test_mode is high
  task automatic reg_edge();
    if (test_mode)
      @(posedge scan_clk);
    else
      @(posedge clk_reg);
  endtask

  // watchdog
  real watchdog_ns = 6.0e6;

  function automatic void set_watchdog(real span_ns);
    watchdog_ns = $realtime + span_ns;
  endfunction

  initial begin
    #1000;
    while ($realtime < watchdog_ns)
      #1000;
    fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Inputs change one nanosecond after the clock edge. The design's clocks pass
  // through its clock muxes, so a change on the edge itself could race them.
  localparam real DRIVE = 1.0;

  // shortest reset pulse on any reset port
  localparam real RESET_MIN = 320.0;

  // ---------------------------------------------------------------------
  // register port

  bit reg_lock = 0;
  bit reg_abort = 0;
  int last_latency;

  // register contents as the writes so far leave them
  bit shadow_on = 0;
  bit gain_hi_known;
  bit [31:0] shadow[int];

  function automatic void shadow_reset();
    shadow.delete();
    shadow[CTRL] = 0;
    shadow[BAND_ROWS] = 8;
    shadow[FRAME_ROWS] = 0;
    shadow[BLACK_LEVEL] = 0;
    shadow[GAIN_INDEX] = 0;
    shadow[GAIN_LO] = 0;
    shadow[GAIN_HI] = 0;
    shadow[STATUS] = 0;
    shadow[ID] = 'h5044_4146;
    gain_hi_known = 1;
  endfunction

  // read data of a write acknowledge, then the write itself
  function automatic void check_write_answer(int address, bit [31:0] wdata, bit [31:0] rdata);
    bit enabled;
    bit [31:0] expected;
    bit [31:0] mask;
    enabled = (shadow[CTRL] & 1) != 0;
    expected = shadow.exists(address) ? shadow[address] : 0;
    if (address == GAIN_HI && !enabled)
      expected = 0;
    mask = address == STATUS ? ~32'h2 : ~32'h0;
    if ((address != GAIN_HI || gain_hi_known) && (rdata & mask) !== (expected & mask))
      fail($sformatf("write of 0x%08x to 0x%03x answered with 0x%08x, expected 0x%08x", wdata, address, rdata,
                     expected));

    case (address)
      CTRL: begin
        shadow[CTRL] = wdata & 1;
        shadow[STATUS] = (shadow[STATUS] & ~32'h1) | (wdata & 1);
      end
      BAND_ROWS: if (!enabled) shadow[BAND_ROWS] = wdata & 'hff;
      FRAME_ROWS: if (!enabled) shadow[FRAME_ROWS] = wdata & 'hfff;
      BLACK_LEVEL: if (!enabled) shadow[BLACK_LEVEL] = wdata & 'hfff;
      GAIN_INDEX: shadow[GAIN_INDEX] = wdata & 'h1ff;
      GAIN_LO: shadow[GAIN_LO] = wdata & 'hff_ffff;
      GAIN_HI: begin
        // The value GAIN_HI keeps after a refused write is not stated, so the
        // answer to the next refused write goes unchecked.
        if (enabled) begin
          shadow[STATUS] = shadow[STATUS] | 32'h4;
          gain_hi_known = 0;
        end else begin
          shadow[GAIN_HI] = wdata & 'hff_ffff;
          shadow[GAIN_INDEX] = (shadow[GAIN_INDEX] + 1) & 'h1ff;
          gain_hi_known = 1;
        end
      end
      STATUS: if (wdata[2]) shadow[STATUS] = shadow[STATUS] & ~32'h4;
      default: ;
    endcase
  endfunction

  task automatic reg_access(input bit write, input int address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit acked);
    int cycles;
    int aborted;
    while (reg_lock)
      reg_edge();
    reg_lock = 1;
    reg_edge();
    #(DRIVE);
    reg_req = 1;
    reg_write = write;
    reg_addr = 10'(address);
    reg_wdata = wdata;
    cycles = 0;
    aborted = 0;
    acked = 0;
    rdata = 0;
    forever begin
      reg_edge();
      cycles++;
      // a register reset acts only after its synchroniser, so an access may still be
      // acknowledged in the first cycles and we keep the request up through them
      if (reg_abort)
        aborted++;
      if (aborted > 3)
        break;
      if (reg_ack) begin
        acked = 1;
        rdata = reg_rdata;
        break;
      end
      if (cycles > 5000) begin
        fail($sformatf("register access to 0x%03x not acknowledged in 5000 cycles", address));
        break;
      end
    end
    last_latency = cycles;
    if (acked && write && shadow_on)
      check_write_answer(address, wdata, rdata);
    #(DRIVE);
    reg_req = 0;
    reg_write = 0;
    reg_edge();
    reg_lock = 0;
  endtask

  task automatic write_reg(int address, bit [31:0] data);
    bit [31:0] unused;
    bit acked;
    reg_access(1, address, data, unused, acked);
    if (!acked && !reg_abort)
      fail($sformatf("write to 0x%03x not acknowledged", address));
  endtask

  task automatic read_reg(int address, output bit [31:0] data);
    bit acked;
    reg_access(0, address, 0, data, acked);
    if (!acked && !reg_abort)
      fail($sformatf("read of 0x%03x not acknowledged", address));
  endtask

  task automatic expect_reg(int address, bit [31:0] expected, string what);
    bit [31:0] data;
    read_reg(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x", what, address, data, expected));
  endtask

  // set while stitched scan chains hold shifted data, so the ports are not judged
  bit ports_scrambled = 0;

  // register handshake rules
  bit req_before = 0;
  bit ack_before = 0;
  int reg_reset_cycles = 0;
  bit reg_reset_done = 0;

  // The reset asserts through a synchroniser, so the port is judged only once a
  // reset has reached the register domain.
  always begin
    reg_edge();
    reg_cycle++;
    if (!rst_reg_n)
      reg_reset_cycles++;
    else
      reg_reset_cycles = 0;
    if (reg_reset_cycles > 3)
      reg_reset_done = 1;
    if (reg_ack && !ports_scrambled && reg_reset_done) begin
      if (!req_before)
        fail("reg_ack without a pending request");
      if (ack_before)
        fail("reg_ack high for two cycles");
      if (reg_reset_cycles > 3)
        fail("reg_ack while the register domain is in reset");
    end
    req_before = reg_req;
    ack_before = reg_ack;
  end

  // Read data may change only at the edge that raises reg_ack, and a register
  // reset clears it. Each edge is judged half a nanosecond after it, when the
  // design's flops have moved.
  initial begin
    bit [31:0] held;
    bit ack_held;
    int reset_edges;
    held = 0;
    ack_held = 0;
    reset_edges = 0;
    forever begin
      reg_edge();
      #0.5;
      if (!rst_reg_n)
        reset_edges = 4;
      else if (reset_edges > 0)
        reset_edges--;
      if (reg_reset_done && !ports_scrambled) begin
        if (reg_rdata !== held && !(reg_ack && !ack_held) && !(reset_edges > 0 && reg_rdata === 0))
          fail($sformatf("reg_rdata changed from 0x%08x to 0x%08x at an edge without a new reg_ack", held,
                         reg_rdata));
        if (reg_reset_cycles > 3 && reg_rdata !== 0)
          fail($sformatf("reg_rdata 0x%08x while the register domain is in reset", reg_rdata));
      end
      held = reg_rdata;
      ack_held = reg_ack;
    end
  end

  // read data must hold for the whole acknowledge cycle
  initial begin
    bit [31:0] held;
    forever begin
      @(posedge reg_ack);
      #0.5;
      held = reg_rdata;
      for (int step = 0; step < 18; step++) begin
        #1.0;
        if (reg_ack && !ports_scrambled && reg_rdata !== held)
          fail($sformatf("reg_rdata changed from 0x%08x to 0x%08x under reg_ack", held, reg_rdata));
      end
    end
  end

  // ---------------------------------------------------------------------
  // pixel input

  longint pix_last_cycle;

  task automatic pix_run(int tag, int beats, Row row, int first_beat = 0);
    for (int b = 0; b < beats; b++) begin
      @(posedge clk_rd);
      #(DRIVE);
      pix_valid = 1;
      pix_tag = 2'(tag);
      pix_data = row != null ? row.beat[(first_beat + b) % BINS] : random.word48();
      pix_last_cycle = core_cycle;
    end
  endtask

  task automatic pix_idle(int cycles);
    for (int c = 0; c < cycles; c++) begin
      @(posedge clk_rd);
      #(DRIVE);
      pix_valid = 0;
      pix_tag = 2'(random.next());
      pix_data = random.word48();
    end
  endtask

  // a PD row the model takes as given by fate, then the gap
  task automatic send_pd(int tag, Row row, int beats = BINS, row_fate_e fate = ROW_TAKEN, int gap = ROW_GAP);
    pix_run(tag, beats, row);
    engine.pd_row(row, tag, beats, fate, pix_last_cycle);
    if (gap > 0)
      pix_idle(gap);
  endtask

  int row_count = 0;

  function automatic Row new_row();
    Row row;
    row = new();
    row.id = row_count++;
    return row;
  endfunction

  function automatic Row random_row();
    Row row;
    row = new_row();
    foreach (row.beat[b])
      row.beat[b] = random.word48();
    return row;
  endfunction

  // one scene seen by both phases, the right one displaced by disparity bins
  function automatic Row scene_row(int disparity, int level, int seed);
    Row row;
    Random texture;
    int scene[-64:BINS + 63];
    int spread;
    row = new_row();
    texture = new(64'(seed));
    spread = level * 3 / 100;
    for (int x = -64; x < BINS + 64; x++)
      scene[x] = texture.range(level - spread, level + spread);
    for (int b = 0; b < BINS; b++)
      row.set_bins(b, scene[b], scene[b - disparity], 0);
    return row;
  endfunction

  // left phase at full scale, right phase below the black level
  function automatic Row dark_right_row(int black);
    Row row;
    row = new_row();
    for (int b = 0; b < BINS; b++)
      row.beat[b] = {12'(random.range(0, black)), 12'hfff, 12'(random.range(0, black)), 12'hfff};
    return row;
  endfunction

  // ---------------------------------------------------------------------
  // curve stream

  int ready_mode = 0;
  int ready_percent = 100;

  always @(posedge clk_core) begin
    #(DRIVE);
    if (ready_mode == 0)
      crv_ready = 1;
    else if (ready_mode == 1)
      crv_ready = ready_random.range(0, 99) < ready_percent;
    else if (ready_mode == 2)
      crv_ready = 0;
  end

  bit [31:0] received[$];
  bit tolerant = 0;
  Band candidates[$];
  int candidate_next = 0;
  int last_frame = -1;
  int bands_received = 0;
  int bands_cut = 0;
  longint worst_latency = 0;
  int quiet_cycles = 0;
  int core_reset_cycles = 0;
  bit previous_valid = 0;
  bit previous_ready = 0;
  bit previous_last = 0;
  bit [31:0] previous_data = 0;
  bit previous_reset = 0;

  function automatic string word_name(int index);
    int address;
    address = index - 1;
    if (index == 0)
      return "header";
    if (address % 34 < 32)
      return $sformatf("C[%0d][%0d]", address / 34, address % 34 - 16);
    if (address % 34 == 32)
      return $sformatf("min[%0d]", address / 34);
    return $sformatf("shift[%0d]", address / 34);
  endfunction

  function automatic int compare_band(Band band, bit report);
    int mismatches;
    mismatches = 0;
    if (!band.computed)
      band.compute();
    if (band.error != "")
      fail($sformatf("bench: %s", band.error));
    for (int i = 0; i < BAND_WORDS; i++) begin
      if (received[i] !== band.words[i]) begin
        mismatches++;
        if (report && mismatches <= 6)
          fail($sformatf("band %0d word %0d (%s): got 0x%08x, expected 0x%08x", bands_received - 1, i,
                         word_name(i), received[i], band.words[i]));
      end
    end
    return mismatches;
  endfunction

  function automatic void check_band();
    Band band;
    int mismatches;
    longint latency;
    bit found;
    bit [31:0] header;
    header = received[0];
    bands_received++;
    if (header[31:25] != 0)
      fail($sformatf("header 0x%08x has bits [31:25] set", header));

    // bands after resets may be any single row sent, in order
    if (tolerant) begin
      found = 0;
      if (header[7:0] != 1)
        fail($sformatf("header 0x%08x: %0d rows in a one-row band", header, header[7:0]));
      if (header[23:16] != 0 && int'(header[23:16]) <= last_frame)
        fail($sformatf("header 0x%08x: frame number %0d after %0d", header, header[23:16], last_frame));
      last_frame = int'(header[23:16]);
      foreach (candidates[c]) begin
        if (!candidates[c].computed)
          candidates[c].compute();
        candidates[c].words[0] = header;
      end
      for (int c = candidate_next; c < candidates.size() && !found; c++) begin
        if (compare_band(candidates[c], 0) == 0) begin
          found = 1;
          candidate_next = c + 1;
        end
      end
      if (!found) begin
        int best;
        int best_index;
        best = BAND_WORDS;
        best_index = -1;
        foreach (candidates[c]) begin
          mismatches = compare_band(candidates[c], 0);
          if (mismatches < best) begin
            best = mismatches;
            best_index = c;
          end
        end
        fail($sformatf("band with header 0x%08x matches no row sent since the last match (candidates %0d to %0d, nearest %0d with %0d words off)",
                       header, candidate_next, candidates.size() - 1, best_index, best));
      end
      return;
    end

    if (engine.expected.size() == 0) begin
      fail($sformatf("unexpected band, header 0x%08x", header));
      return;
    end
    band = engine.expected.pop_front();
    mismatches = compare_band(band, 1);
    if (mismatches > 0)
      fail($sformatf("band %0d (header 0x%08x, expected 0x%08x, %0d rows): %0d words differ", bands_received - 1,
                     header, band.header(), band.uses.size(), mismatches));
    if (band.check_latency) begin
      latency = core_cycle - band.close_cycle;
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("band 0x%08x: latency %0d cycles over the limit of %0d", header, latency, LATENCY_LIMIT));
    end
  endfunction

  function automatic void take_word(bit [31:0] data, bit last);
    received.push_back(data);
    if (last && received.size() != BAND_WORDS) begin
      fail($sformatf("crv_last on word %0d of a band", received.size() - 1));
      received.delete();
    end else if (received.size() == BAND_WORDS) begin
      if (!last)
        fail("no crv_last on word 272 of a band");
      check_band();
      received.delete();
    end
  endfunction

  // set while the core domain may run on test clocks, whose transfers the test-mode run takes itself
  bit core_in_test = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (!core_in_test) begin
      if (!rst_core_n) begin
        core_reset_cycles++;
        if (received.size() > 0)
          bands_cut++;
        received.delete();
        if (core_reset_cycles > 3 && crv_valid)
          fail("crv_valid high while the core is in reset");
      end else begin
        core_reset_cycles = 0;
      end

      // a word once offered stays until taken, unless a core reset ends the stream
      if (previous_valid && !previous_ready && rst_core_n && !previous_reset) begin
        if (!crv_valid)
          fail("crv_valid fell before its transfer");
        else if (crv_data !== previous_data || crv_last !== previous_last)
          fail($sformatf("stream word changed while stalled: 0x%08x/%0d to 0x%08x/%0d", previous_data, previous_last,
                         crv_data, crv_last));
      end

      if (crv_valid && crv_ready && rst_core_n)
        take_word(crv_data, crv_last);
    end

    if (crv_valid)
      quiet_cycles = 0;
    else
      quiet_cycles++;

    previous_valid = crv_valid;
    previous_ready = crv_ready;
    previous_data = crv_data;
    previous_last = crv_last;
    previous_reset = !rst_core_n;
  end

  task automatic wait_quiet(int cycles);
    while (quiet_cycles < cycles || received.size() > 0)
      @(posedge clk_core);
  endtask

  task automatic drain(int timeout = 12000);
    int waited;
    waited = 0;
    while (engine.expected.size() > 0 && waited < timeout) begin
      @(posedge clk_core);
      waited++;
    end
    if (engine.expected.size() > 0) begin
      fail($sformatf("%0d bands missing, the first with header 0x%08x (%0d rows)", engine.expected.size(),
                     engine.expected[0].header(), engine.expected[0].uses.size()));
      engine.expected.delete();
    end
  endtask

  // ---------------------------------------------------------------------
  // common steps

  task automatic pulse_reset(bit rd, bit core, bit regs, real length_ns);
    if (regs) begin
      reg_abort = 1;
      rst_reg_n = 0;
    end
    if (rd)
      rst_rd_n = 0;
    if (core)
      rst_core_n = 0;
    #(length_ns);
    rst_rd_n = 1;
    rst_core_n = 1;
    rst_reg_n = 1;
    reg_abort = 0;
  endtask

  task automatic start_engine(int band_rows, int frame_rows, int black);
    write_reg(BAND_ROWS, band_rows);
    write_reg(FRAME_ROWS, frame_rows);
    write_reg(BLACK_LEVEL, black);
    write_reg(CTRL, 1);
    engine.enable(band_rows, frame_rows, black);
    wait_rd(20);
  endtask

  task automatic stop_engine();
    write_reg(CTRL, 0);
    engine.disable_engine();
  endtask

  function automatic void gain_word(int pattern, int index, output bit [31:0] low, output bit [31:0] high);
    int gains[4];
    for (int g = 0; g < 4; g++) begin
      if (pattern == GAINS_FULL_SCALE)
        gains[g] = 4095;
      else if (random.range(0, 15) == 0)
        gains[g] = random.range(0, 1) ? 4095 : random.range(0, 3);
      else
        gains[g] = random.range(600, 2600);
    end
    low = {8'(random.next()), 12'(gains[1]), 12'(gains[0])};
    high = {8'(random.next()), 12'(gains[3]), 12'(gains[2])};
  endfunction

  task automatic write_gain(int index, bit [31:0] low, bit [31:0] high);
    write_reg(GAIN_INDEX, index);
    write_reg(GAIN_LO, low);
    write_reg(GAIN_HI, high);
    engine.write_gain(index, low, high);
  endtask

  task automatic load_gains(int pattern);
    bit [31:0] low;
    bit [31:0] high;
    write_reg(GAIN_INDEX, 0);
    for (int w = 0; w < BINS / 2; w++) begin
      gain_word(pattern, w, low, high);
      write_reg(GAIN_LO, low);
      write_reg(GAIN_HI, high);
      engine.write_gain(w, low, high);
    end
    expect_reg(GAIN_INDEX, 0, "GAIN_INDEX after 512 gain words");
  endtask

  // the core counters wrap, the input counters stop at 65,535
  localparam int INPUT_COUNT_LIMIT = 'hffff;

  function automatic int input_count(int count);
    return count > INPUT_COUNT_LIMIT ? INPUT_COUNT_LIMIT : count;
  endfunction

  // counters against the model, at a quiet point
  task automatic check_counters(string what);
    expect_reg(ROWS_ACCEPTED, engine.rows_accepted & 'hffff, {what, ": ROWS_ACCEPTED"});
    expect_reg(BANDS, engine.bands & 'hffff, {what, ": BANDS"});
    expect_reg(ROWS_DROPPED, input_count(engine.rows_dropped), {what, ": ROWS_DROPPED"});
    expect_reg(ROWS_DISCARDED, input_count(engine.rows_discarded), {what, ": ROWS_DISCARDED"});
  endtask

  task automatic check_cycle_counters(string what);
    bit [31:0] value;
    read_reg(ROW_CYCLES, value);
    if (value < 1024 || value > ROW_CYCLES_LIMIT)
      fail($sformatf("%s: ROW_CYCLES %0d outside 1024 to %0d", what, value, ROW_CYCLES_LIMIT));
    read_reg(BAND_CYCLES, value);
    if (value < 1024 || value > BAND_CYCLES_LIMIT)
      fail($sformatf("%s: BAND_CYCLES %0d outside 1024 to %0d", what, value, BAND_CYCLES_LIMIT));
  endtask

  // ---------------------------------------------------------------------
  // workload: a PD row in every second readout row

  task automatic test_workload();
    bit [31:0] value;
    int row_cycles_max;
    int band_cycles_max;
    bit pixels_done;
    set_watchdog(2.0e6);
    load_gains(GAINS_RANDOM);
    start_engine(2, 6, 64);
    engine.check_latency = 1;
    pixels_done = 0;
    row_cycles_max = 0;
    band_cycles_max = 0;
    fork
      begin
        for (int frame = 0; frame < 2; frame++) begin
          for (int r = 0; r < 6; r++) begin
            send_pd(r == 0 ? START : PD, random_row(), BINS, ROW_TAKEN, 0);
            pix_run(IMAGE, BINS, null);
          end
        end
        pix_idle(1);
        pixels_done = 1;
      end
      begin
        while (!pixels_done || engine.expected.size() > 0) begin
          wait_reg(100);
          read_reg(ROW_CYCLES, value);
          if (value > row_cycles_max)
            row_cycles_max = value;
          read_reg(BAND_CYCLES, value);
          if (value > band_cycles_max)
            band_cycles_max = value;
        end
      end
    join
    drain();
    wait_quiet(2000);
    check_counters("after the workload");
    check_cycle_counters("after the workload");
    $display("FIGURE row_cycles%s %0d", figure_suffix, row_cycles_max);
    $display("FIGURE band_cycles%s %0d", figure_suffix, band_cycles_max);
    $display("FIGURE band_latency_cycles%s %0d", figure_suffix, worst_latency);
    if (row_cycles_max > ROW_CYCLES_LIMIT || row_cycles_max == 0)
      fail($sformatf("row_cycles %0d against the limit of %0d", row_cycles_max, ROW_CYCLES_LIMIT));
    if (band_cycles_max > BAND_CYCLES_LIMIT || band_cycles_max == 0)
      fail($sformatf("band_cycles %0d against the limit of %0d", band_cycles_max, BAND_CYCLES_LIMIT));
    if (worst_latency > LATENCY_LIMIT || worst_latency == 0)
      fail($sformatf("band_latency_cycles %0d against the limit of %0d", worst_latency, LATENCY_LIMIT));
    if (bands_received != 6)
      fail($sformatf("%0d bands received, expected 6", bands_received));
  endtask

  // ---------------------------------------------------------------------
  // each reset alone in mid-traffic

  // A frame-start row's request that is pending when rst_core_n ends must be
  // taken as a new one with its flag. The short reset falls a clk_rd cycle after
  // the last beat, before the core's synchroniser can pass the request on. The
  // long one spans the end of the row.
  task automatic pending_request_resets();
    Row row;
    stop_engine();
    wait_quiet(500);
    start_engine(1, 0, 32);
    for (int long_reset = 0; long_reset < 2; long_reset++) begin
      row = random_row();
      if (!long_reset) begin
        pix_run(START, BINS, row);
        pix_idle(1);
        rst_core_n = 0;
        engine.core_reset();
        #(RESET_MIN);
        rst_core_n = 1;
      end else begin
        pix_run(START, 300, row);
        rst_core_n = 0;
        engine.core_reset();
        fork
          begin
            #10000.0;
            rst_core_n = 1;
          end
          begin
            pix_run(START, BINS - 300, row, 300);
            pix_idle(1);
          end
        join
      end
      engine.pd_row(row, START, BINS, ROW_TAKEN, pix_last_cycle);
      pix_idle(ROW_GAP);
      for (int r = 0; r < 2; r++) begin
        pix_run(IMAGE, BINS, null);
        pix_idle(ROW_GAP);
      end
      for (int r = 0; r < 3; r++)
        send_pd(PD, random_row());
      drain();
      check_counters(long_reset ? "after a row that ended in a 10 us core reset"
                                : "after a frame-start request pending across rst_core_n");
    end
  endtask

  // ROWS_DROPPED after a row decides whether the row was dropped
  task automatic row_fate_from_counter(output row_fate_e fate);
    bit [31:0] dropped;
    read_reg(ROWS_DROPPED, dropped);
    if (dropped == ((engine.rows_dropped + 1) & 'hffff))
      fate = ROW_DROPPED;
    else begin
      fate = ROW_TAKEN;
      if (dropped != (engine.rows_dropped & 'hffff))
        fail($sformatf("ROWS_DROPPED %0d, model %0d before this row", dropped, engine.rows_dropped));
    end
  endtask

  task automatic resets_alone();
    Row row;
    row_fate_e fate;
    bit [31:0] value;
    bit acked;
    bit cut_done;
    longint release_cycle;
    load_gains(GAINS_RANDOM);

    // rst_rd_n in the middle of a row, a frame-start row ignored while it is low
    start_engine(2, 0, 32);
    send_pd(START, random_row());
    send_pd(PD, random_row(), 300);
    send_pd(PD, random_row());
    send_pd(PD, random_row());
    row = random_row();
    pix_run(PD, 500, row);
    rst_rd_n = 0;
    engine.input_reset(core_cycle);
    pix_run(PD, BINS - 500, row, 500);
    pix_idle(50);
    pix_run(START, BINS, random_row());
    pix_idle(30);
    #1.3;
    rst_rd_n = 1;

    // a frame-start row in the first cycle the input takes beats again
    @(posedge clk_rd);
    row = random_row();
    pix_run(START, BINS, row);
    pix_idle(20);
    expect_reg(ROWS_DISCARDED, 0, "ROWS_DISCARDED after rst_rd_n");
    row_fate_from_counter(fate);
    note($sformatf("frame-start row right after rst_rd_n: %s", fate.name()));
    engine.pd_row(row, START, BINS, fate, pix_last_cycle);
    pix_idle(ROW_GAP);
    for (int r = 0; r < 3; r++)
      send_pd(PD, random_row());
    drain();
    check_counters("after rst_rd_n");

    // rst_core_n while a band is on the stream
    cut_done = 0;
    fork
      begin
        for (int r = 0; r < 6; r++)
          send_pd(PD, random_row());
      end
      begin
        while (received.size() < 100)
          @(posedge clk_core);
        rst_core_n = 0;
        engine.core_reset();
        wait_core(3);
        if (crv_valid)
          fail("crv_valid still high three cycles after rst_core_n");
        #500;
        rst_core_n = 1;
        release_cycle = core_cycle;
        cut_done = 1;
      end
    join
    if (!cut_done)
      fail("no band was on the stream for the core reset");
    if (bands_cut == 0)
      fail("core reset did not end a band on the stream");
    for (int r = 0; r < 4; r++)
      send_pd(r == 0 ? START : PD, random_row());
    drain();
    check_counters("after rst_core_n");
    pending_request_resets();

    // rst_reg_n with a status read pending, the core finishing its row
    send_pd(PD, random_row());
    send_pd(PD, random_row());
    row = random_row();
    fork
      begin
        pix_run(PD, BINS, row);
        pix_idle(ROW_GAP);
      end
      begin
        wait_rd(495);
        reg_access(0, ROW_CYCLES, 0, value, acked);
        if (acked)
          fail("status read pending at rst_reg_n was acknowledged");
      end
      begin
        wait_rd(500);
        reg_abort = 1;
        rst_reg_n = 0;
        engine.disable_engine();
        #500;
        rst_reg_n = 1;
        reg_abort = 0;

        // the port takes an access two cycles after the release
        @(posedge clk_reg);
        reg_access(0, CTRL, 0, value, acked);
        if (!acked || value != 0)
          fail($sformatf("first access after rst_reg_n: acknowledged %0d, CTRL 0x%08x", acked, value));
        else if (last_latency != 3)
          fail($sformatf("first access after rst_reg_n answered after %0d cycles", last_latency));
      end
    join
    expect_reg(BAND_ROWS, 8, "BAND_ROWS after rst_reg_n");
    expect_reg(FRAME_ROWS, 0, "FRAME_ROWS after rst_reg_n");
    expect_reg(BLACK_LEVEL, 0, "BLACK_LEVEL after rst_reg_n");
    expect_status(0, "STATUS after rst_reg_n");

    // rows while disabled are neither taken nor counted
    send_pd(START, random_row());
    send_pd(PD, random_row(), 100);
    drain();
    check_counters("after rst_reg_n");
    start_engine(3, 4, 20);
    for (int r = 0; r < 4; r++)
      send_pd(r == 0 ? START : PD, random_row());
    drain();
    check_counters("after re-enabling");
  endtask

  // ---------------------------------------------------------------------
  // resets of minimum length

  // rd, core, reg, rd+core, all, core+reg, rd+reg
  localparam bit [6:0] RD_KINDS = 7'b1011001;
  localparam bit [6:0] CORE_KINDS = 7'b0111010;
  localparam bit [6:0] REG_KINDS = 7'b1110100;

  function automatic Band single_band(Row row, int black);
    Band band;
    RowUse use_entry;
    band = new();
    use_entry = new();
    use_entry.row = row;
    use_entry.gains = engine.gains;
    use_entry.black = black;
    engine.gains.frozen = 1;
    band.uses.push_back(use_entry);
    return band;
  endfunction

  // one-row bands, so that a band after any reset is one of the rows sent
  task automatic start_tolerant();
    start_engine(1, 1, 16);
    tolerant = 1;
  endtask

  task automatic random_traffic(int rows, int resets);
    bit pixels_done;
    pixels_done = 0;
    fork
      begin
        for (int r = 0; r < rows; r++) begin
          int kind;
          int tag;
          int beats;
          Row row;
          kind = random.range(0, 9);
          tag = kind <= 3 ? START : kind <= 6 ? PD : kind == 7 ? IMAGE : kind == 8 ? RESERVED : PD;
          beats = kind == 9 ? random.range(1, 1100) : BINS;
          row = random_row();
          if ((tag == PD || tag == START) && beats == BINS)
            candidates.push_back(single_band(row, 16));
          pix_run(tag, beats, row);
          pix_idle(random.range(0, 300));
        end
        pixels_done = 1;
      end
      begin
        while (!pixels_done) begin
          ready_mode = random.range(0, 1);
          ready_percent = random.range(30, 90);
          wait_core(random.range(100, 1500));
        end
        ready_mode = 0;
      end
      begin
        bit [31:0] value;
        while (!pixels_done) begin
          wait_reg(random.range(5, 60));
          read_reg(random.range(0, 1) ? ROW_CYCLES : ROWS_DROPPED, value);
        end
      end
      begin
        for (int k = 0; k < resets; k++) begin
          int kind;
          wait_core(random.range(800, 5000));
          #(random.range(0, 99) * 0.083);
          kind = (k + random.range(0, 1)) % 7;
          note($sformatf("reset rd %0d core %0d reg %0d", RD_KINDS[kind], CORE_KINDS[kind], REG_KINDS[kind]));
          pulse_reset(RD_KINDS[kind], CORE_KINDS[kind], REG_KINDS[kind], RESET_MIN);
          if (REG_KINDS[kind])
            start_tolerant();
        end
      end
    join
  endtask

  // the engine works again after the resets and every band is exact
  task automatic recheck(string what);
    bit [31:0] value;
    stop_engine();
    ready_mode = 0;

    // A row the core took just before the disable gives its band some 2,200
    // cycles later, however long the stream has been quiet.
    wait_core(2500);
    wait_quiet(2000);
    tolerant = 0;
    candidates.delete();
    candidate_next = 0;
    last_frame = -1;
    engine.expected.delete();
    read_reg(ROWS_ACCEPTED, value);
    engine.rows_accepted = value;
    read_reg(BANDS, value);
    engine.bands = value;
    read_reg(ROWS_DROPPED, value);
    engine.rows_dropped = value;
    read_reg(ROWS_DISCARDED, value);
    engine.rows_discarded = value;
    start_engine(2, 4, 24);
    for (int r = 0; r < 4; r++)
      send_pd(r == 0 ? START : PD, random_row());
    drain();
    check_counters(what);
  endtask

  task automatic test_resets_rows();
    int passes;
    int offsets;
    set_watchdog(7.0e6);
    passes = 1;
    offsets = 56;
    void'($value$plusargs("passes=%d", passes));
    resets_alone();
    stop_engine();
    wait_quiet(1500);

    // random start states, resets alone and together
    start_tolerant();
    random_traffic(14, 7);
    recheck("after random traffic and resets");

    // reset in each cycle of a row request
    stop_engine();
    wait_quiet(1500);
    start_tolerant();
    for (int pass = 0; pass < passes; pass++) begin
      for (int k = -2; k < offsets; k++) begin
        int kind;
        Row row;
        kind = (k + 2 + 2 * pass) % 4;
        row = random_row();
        candidates.push_back(single_band(row, 16));
        pix_run(START, BINS, row);
        fork
          pix_idle(k + 2 + 60);
          begin
            @(posedge clk_rd);
            wait_rd(k + 2);
            #(0.2 + (k % 5) * 1.6);
            pulse_reset(kind != 1, kind != 0, kind == 3, RESET_MIN);
          end
        join
        if (kind == 3)
          start_tolerant();

        // let the row's band leave before the next reset can cut it
        pix_idle(1300);
      end
    end
    recheck("after the row request sweep");
  endtask

  task automatic test_resets_registers();
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] value;
    bit [31:0] earlier;
    bit [31:0] unused;
    bit acked;
    int latency;
    int index;
    set_watchdog(4.0e6);
    load_gains(GAINS_RANDOM);
    start_tolerant();
    random_traffic(6, 3);
    recheck("after random traffic and resets");

    // reset in each half cycle of a gain write, the table then checked whole
    stop_engine();
    wait_quiet(1500);
    gain_word(GAINS_RANDOM, 3, low, high);
    write_gain(3, low, high);
    latency = last_latency;
    note($sformatf("gain write answered after %0d cycles", latency));
    index = 17;
    for (int k = 0; k < 2 * latency + 4; k++) begin
      for (int kind = 0; kind < 3; kind++) begin
        index = (index + 37) % 512;
        gain_word(GAINS_RANDOM, index, low, high);
        write_reg(GAIN_INDEX, index);
        write_reg(GAIN_LO, low);
        fork
          reg_access(1, GAIN_HI, high, unused, acked);
          begin
            @(posedge clk_reg);
            #(k * 10.0 + 0.7);
            pulse_reset(0, kind != 0, kind != 1, RESET_MIN);
          end
        join
        if (!acked) begin
          if (kind == 1)
            fail($sformatf("gain write over a core reset at %0d ns not acknowledged", k * 10));
          write_gain(index, low, high);
        end else begin
          engine.write_gain(index, low, high);
        end
      end
    end
    start_engine(2, 0, 24);
    send_pd(START, random_row());
    send_pd(PD, random_row());
    drain();
    stop_engine();

    // reset in each cycle of an input status read
    start_engine(1, 1, 16);
    send_pd(START, random_row(), 10);
    read_reg(ROWS_DISCARDED, value);
    latency = last_latency;
    note($sformatf("input status read answered after %0d cycles", latency));
    for (int k = 0; k < latency + 2; k++) begin
      for (int kind = 0; kind < 2; kind++) begin
        if (engine.rows_discarded == 0)
          send_pd(START, random_row(), 10);
        read_reg(ROWS_DISCARDED, earlier);
        fork
          reg_access(0, ROWS_DISCARDED, 0, value, acked);
          begin
            @(posedge clk_reg);
            #(k * 20.0 + (k % 3) * 6.0 + 0.7);
            pulse_reset(kind == 0, 0, kind == 1, RESET_MIN);
            if (kind == 0)
              engine.input_reset(core_cycle);
            else
              engine.disable_engine();
          end
        join
        if (acked && value != earlier && value != 0)
          fail($sformatf("ROWS_DISCARDED read over a reset returned %0d, the counter held %0d then 0", value, earlier));
        if (!acked) begin
          expect_reg(ROWS_DISCARDED, earlier, "ROWS_DISCARDED again after rst_reg_n");
        end
        if (kind == 1)
          start_engine(1, 1, 16);
      end
    end

    // reset in each cycle of a core status read, with a row counted before each
    tolerant = 1;
    for (int k = 0; k < 24; k++) begin
      Row row;
      row = random_row();
      candidates.push_back(single_band(row, 16));
      send_pd(START, row);
      wait_core(1300);
      for (int kind = 0; kind < 2; kind++) begin
        read_reg(ROW_CYCLES, earlier);
        if (earlier == 0)
          fail("ROW_CYCLES still 0 after a row");
        if (k == 0 && kind == 0) begin
          latency = last_latency;
          note($sformatf("core status read answered after %0d cycles", latency));
        end
        fork
          reg_access(0, ROW_CYCLES, 0, value, acked);
          begin
            @(posedge clk_reg);
            #(k * 20.0 * (latency + 2) / 24.0 + (k % 3) * 8.474 + 0.7);
            pulse_reset(0, kind == 1, kind == 0, RESET_MIN);
          end
        join
        if (acked && value != earlier && value != 0)
          fail($sformatf("ROW_CYCLES read over a reset returned %0d, the counter held %0d then 0", value, earlier));
        if (!acked)
          expect_reg(ROW_CYCLES, earlier, "ROW_CYCLES again after rst_reg_n");
        if (kind == 0)
          start_engine(1, 1, 16);
      end
    end
    recheck("after the status read sweeps");
  endtask

  // ---------------------------------------------------------------------
  // stream backpressure

  // Band 2's bank is freed about 1,058 clk_core cycles after band 1's last
  // word, and row 4's request completes 35 cycles later, once the core has read
  // 16 words. Row 5 starts at clk_rd offsets from SWEEP_START, one cycle apart
  // where the request completes at either clock, and four apart back to the
  // moment the bank is freed, where a request would complete if the row buffer
  // were released early.
  localparam int SWEEP_START = 1055;

  // The stalled stream holds band 1, band 2 waits for the correlator and band 3
  // is closed, so row 4's request waits for band 2's bank. Row 5 then writes the
  // row buffer while the core still reads row 4, and at 8.474 ns clk_core reads
  // slower than clk_rd writes.
  task automatic waiting_row_sweep();
    row_fate_e first_fate;
    row_fate_e last_fate;
    int first_taken;
    stop_engine();
    wait_quiet(1500);
    start_engine(1, 0, 40);
    first_taken = -1;
    for (int offset = 0; offset <= 40; offset += offset < 28 ? 4 : 1) begin
      Row row;
      row_fate_e fate;
      ready_mode = 2;
      send_pd(offset == 0 ? START : PD, random_row());
      send_pd(PD, random_row(), BINS, ROW_TAKEN, 300);
      send_pd(PD, random_row());
      send_pd(PD, random_row(), BINS, ROW_TAKEN, 50);
      ready_mode = 0;
      while (!(crv_valid && crv_ready && crv_last))
        @(posedge clk_core);
      wait_core(SWEEP_START);
      wait_rd(offset);
      row = random_row();
      pix_run(PD, BINS, row);
      pix_idle(20);
      row_fate_from_counter(fate);
      engine.pd_row(row, PD, BINS, fate, pix_last_cycle);
      if (offset == 0)
        first_fate = fate;
      if (fate == ROW_TAKEN && first_taken < 0)
        first_taken = offset;
      last_fate = fate;
      drain();
    end
    note($sformatf("rows behind a waiting request: the first taken started %0d clk_rd cycles after SWEEP_START",
                   first_taken));
    if (first_fate != ROW_DROPPED || last_fate != ROW_TAKEN)
      fail("bench: the rows behind a waiting request no longer bracket the moment it completes");
  endtask

  task automatic test_backpressure();
    bit pixels_done;
    set_watchdog(4.0e6);
    load_gains(GAINS_RANDOM);
    start_engine(2, 6, 40);
    pixels_done = 0;
    fork
      begin
        for (int frame = 0; frame < 5; frame++) begin
          int taken;
          taken = 0;
          for (int r = 0; r < 6; r++) begin
            Row row;
            row_fate_e fate;
            int tag;
            row = random_row();
            tag = r == 0 ? START : PD;
            pix_run(tag, BINS, row);
            pix_idle(20);
            row_fate_from_counter(fate);
            engine.pd_row(row, tag, BINS, fate, pix_last_cycle);
            if (fate == ROW_TAKEN)
              taken++;
            pix_idle(ROW_GAP + 150);
          end
          note($sformatf("frame %0d: %0d of 6 rows taken", frame, taken));
          if (taken == 0)
            fail("bench: a whole frame was dropped, which leaves the frame count undecided");
        end
        pixels_done = 1;
      end
      begin
        int step;
        step = 0;
        while (!pixels_done) begin
          case (step % 4)
            0: begin
              ready_mode = 1;
              ready_percent = random.range(20, 60);
              wait_core(random.range(3000, 6000));
            end
            1: begin
              ready_mode = 2;
              wait_core(random.range(5000, 7000));
            end
            2: begin
              ready_mode = 1;
              ready_percent = random.range(3, 10);
              wait_core(random.range(3000, 5000));
            end
            default: begin
              ready_mode = 0;
              wait_core(random.range(5000, 8000));
            end
          endcase
          step++;
        end
        ready_mode = 0;
      end
    join
    drain(20000);
    wait_quiet(2000);
    check_counters("after backpressure");
    if (engine.rows_dropped == 0)
      fail("backpressure dropped no row");
    note($sformatf("%0d rows dropped, %0d taken", engine.rows_dropped, engine.rows_accepted));
    waiting_row_sweep();
    check_counters("after the sweep of rows behind a waiting request");
  endtask

  // ---------------------------------------------------------------------
  // malformed rows

  task automatic test_malformed();
    Row row;
    set_watchdog(2.0e6);
    load_gains(GAINS_RANDOM);
    engine.check_latency = 1;
    start_engine(3, 0, 100);
    send_pd(START, random_row());
    send_pd(PD, random_row(), 1023);
    send_pd(PD, random_row(), 1025);
    send_pd(PD, random_row());
    send_pd(PD, random_row(), 1500);
    send_pd(PD, random_row(), 1);

    // a one-cycle gap splits a row in two short rows
    row = random_row();
    send_pd(PD, row, 600, ROW_TAKEN, 1);
    pix_run(PD, 424, row, 601);
    engine.pd_row(row, PD, 424, ROW_TAKEN, pix_last_cycle);
    pix_idle(ROW_GAP);

    // tag changes without a gap
    pix_run(IMAGE, BINS, null);
    send_pd(PD, random_row(), BINS, ROW_TAKEN, 0);
    pix_run(IMAGE, BINS, null);
    pix_idle(ROW_GAP);
    pix_run(RESERVED, BINS, null);
    pix_idle(ROW_GAP);
    send_pd(PD, random_row(), BINS, ROW_TAKEN, 0);
    send_pd(START, random_row(), BINS, ROW_DROPPED);
    send_pd(PD, random_row());
    send_pd(PD, random_row());

    // blanking after the last PD row
    send_pd(PD, random_row(), BINS, ROW_TAKEN, 4000);
    drain();
    check_counters("after malformed rows");

    // rows beyond the frame's last are ordinary rows
    stop_engine();
    start_engine(2, 3, 100);
    for (int r = 0; r < 7; r++)
      send_pd(r == 0 ? START : PD, random_row(), BINS, ROW_TAKEN, r == 6 ? 4000 : ROW_GAP);
    drain();
    check_counters("after rows beyond the frame");

    // A row that starts as soon as the handshake lets it must not overwrite
    // the end of the row the core is still reading, although clk_rd is faster.
    stop_engine();
    start_engine(1, 0, 100);
    engine.check_latency = 0;
    for (int gap = 1; gap < 64; gap += gap < 28 ? 9 : 2) begin
      row_fate_e fate;
      Row row;
      send_pd(gap == 1 ? START : PD, random_row(), BINS, ROW_TAKEN, gap);
      row = random_row();
      pix_run(PD, BINS, row);
      pix_idle(20);
      row_fate_from_counter(fate);
      engine.pd_row(row, PD, BINS, fate, pix_last_cycle);
      pix_idle(2600);
    end
    drain();
    check_counters("after rows at the shortest gaps");
  endtask

  // ---------------------------------------------------------------------
  // input counters at their limit

  // One-beat PD rows. Spaced rows carry PD alone with an idle cycle between
  // them; otherwise frame-start and PD rows alternate, so that each beat is a
  // row of its own and no row reaches the frame's last.
  task automatic short_rows(int rows, bit spaced, row_fate_e fate);
    int tag;
    tag = START;
    for (int r = 0; r < rows; r++) begin
      send_pd(spaced ? PD : tag, null, 1, fate, spaced ? 1 : 0);
      tag = tag == START ? PD : START;
    end
    pix_idle(ROW_GAP);
  endtask

  function automatic int model_count(int address);
    return address == ROWS_DROPPED ? engine.rows_dropped : engine.rows_discarded;
  endfunction

  // rows of one cause up to the limit and past it
  task automatic run_to_limit(int address, string what, bit spaced, row_fate_e fate);
    int rows;
    rows = INPUT_COUNT_LIMIT - model_count(address);
    short_rows(rows, spaced, fate);
    expect_reg(address, INPUT_COUNT_LIMIT, {what, " at the limit"});
    note($sformatf("%s at %0d after %0d short rows", what, INPUT_COUNT_LIMIT, rows));
    short_rows(1, spaced, fate);
    expect_reg(address, INPUT_COUNT_LIMIT, {what, " one row past the limit"});
    short_rows(7, spaced, fate);
    expect_reg(address, INPUT_COUNT_LIMIT, {what, " eight rows past the limit"});
  endtask

  task automatic send_frame();
    for (int r = 0; r < 4; r++)
      send_pd(r == 0 ? START : PD, random_row());
  endtask

  // rst_rd_n alone, the counters cleared
  task automatic reset_input(string what);
    pulse_reset(1, 0, 0, RESET_MIN);
    engine.input_reset(core_cycle);
    pix_idle(ROW_GAP);
    expect_reg(ROWS_DROPPED, 0, {what, ": ROWS_DROPPED after rst_rd_n"});
    expect_reg(ROWS_DISCARDED, 0, {what, ": ROWS_DISCARDED after rst_rd_n"});
  endtask

  task automatic test_saturate();
    set_watchdog(5.0e6);
    load_gains(GAINS_RANDOM);
    start_engine(2, 4, 40);

    // rows with a wrong beat count
    send_frame();
    run_to_limit(ROWS_DISCARDED, "ROWS_DISCARDED", 0, ROW_TAKEN);
    send_frame();
    drain();
    check_counters("after discarded rows past the limit");
    reset_input("discarded rows");
    send_pd(START, null, 1);
    expect_reg(ROWS_DISCARDED, 1, "ROWS_DISCARDED after one short row");
    for (int r = 0; r < 3; r++)
      send_pd(PD, random_row());
    drain();
    check_counters("after the first discarded row");

    // rows skipped while the input waits for a frame start
    stop_engine();
    start_engine(2, 4, 40);
    run_to_limit(ROWS_DROPPED, "ROWS_DROPPED by skipped rows", 1, ROW_TAKEN);
    send_frame();
    drain();
    check_counters("after skipped rows past the limit");
    reset_input("skipped rows");
    send_pd(PD, null, 1);
    expect_reg(ROWS_DROPPED, 1, "ROWS_DROPPED after one skipped row");

    // Rows dropped behind a request the core leaves open. With the stream
    // stalled, the band of rows 1 and 2 holds the curve memory and that of
    // rows 3 and 4 waits for the correlator, so the request of row 7 waits for
    // a bank and every row after it is dropped until the stream moves.
    ready_mode = 2;
    send_frame();
    for (int r = 0; r < 3; r++)
      send_pd(r == 0 ? START : PD, random_row());
    run_to_limit(ROWS_DROPPED, "ROWS_DROPPED by dropped rows", 0, ROW_DROPPED);
    ready_mode = 0;
    drain(20000);
    send_frame();
    drain();
    check_counters("after dropped rows past the limit");
    reset_input("dropped rows");
    send_pd(START, random_row(), BINS, ROW_TAKEN, 4);
    send_pd(PD, null, 1, ROW_DROPPED);
    expect_reg(ROWS_DROPPED, 1, "ROWS_DROPPED after one dropped row");
    for (int r = 0; r < 2; r++)
      send_pd(PD, random_row());
    drain();
    check_counters("after the first dropped row");
  endtask

  // ---------------------------------------------------------------------
  // registers and the gain table

  // An access whose answer must leave reg_rdata unchanged up to the edge that
  // raises reg_ack. Edges are counted as the master samples them, from the one
  // after which reg_req rises, so a plain register answers at edge 3.
  task automatic held_access(bit write, int address, bit [31:0] wdata, bit [31:0] expected, string what);
    bit [31:0] previous;
    bit [31:0] value;
    bit acked;
    bit done;
    done = 0;
    fork
      begin
        reg_access(write, address, wdata, value, acked);
        done = 1;
      end
      begin
        int edges;
        bit moved;
        @(posedge reg_req);
        previous = reg_rdata;
        edges = 1;
        moved = 0;
        while (!done) begin
          reg_edge();
          #0.5;
          edges++;
          if (reg_ack) begin
            if (reg_rdata !== expected)
              fail($sformatf("%s: reg_rdata 0x%08x with reg_ack at edge %0d, expected 0x%08x", what, reg_rdata,
                             edges, expected));
            break;
          end
          if (reg_rdata !== previous && !moved) begin
            fail($sformatf("%s: reg_rdata changed from 0x%08x to 0x%08x at edge %0d, before reg_ack", what, previous,
                           reg_rdata, edges));
            moved = 1;
          end
        end
        wait (done);
      end
    join
    if (!acked)
      fail($sformatf("%s: access to 0x%03x not acknowledged", what, address));
  endtask

  task automatic expect_plain(int address, bit [31:0] expected, string what);
    expect_reg(address, expected, what);
    if (last_latency != 3)
      fail($sformatf("%s: register 0x%03x answered after %0d cycles, expected 3", what, address, last_latency));
  endtask

  // STATUS[1] follows the core and is checked on its own
  task automatic expect_status(bit [31:0] expected, string what);
    bit [31:0] value;
    read_reg(STATUS, value);
    if ((value & ~32'h2) !== expected)
      fail($sformatf("%s: STATUS reads 0x%08x, expected 0x%08x apart from bit 1", what, value, expected));
    if (last_latency != 3)
      fail($sformatf("%s: STATUS answered after %0d cycles, expected 3", what, last_latency));
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] low;
    bit [31:0] high;
    bit busy_seen;
    bit pixels_done;
    int unmapped[10] = '{'h007, 'h009, 'h00c, 'h00f, 'h016, 'h01e, 'h020, 'h11f, 'h210, 'h3ff};
    bit [31:0] patterns[2] = '{'h5a_5a5a, 'ha5_a5a5};
    set_watchdog(2.0e6);
    shadow_reset();
    shadow_on = 1;

    // reset values
    expect_plain(CTRL, 0, "reset value");
    expect_plain(BAND_ROWS, 8, "reset value");
    expect_plain(FRAME_ROWS, 0, "reset value");
    expect_plain(BLACK_LEVEL, 0, "reset value");
    expect_plain(GAIN_INDEX, 0, "reset value");
    expect_plain(GAIN_LO, 0, "reset value");
    expect_plain(GAIN_HI, 0, "reset value");
    expect_plain(STATUS, 0, "reset value");
    expect_plain(ID, 'h5044_4146, "reset value");
    for (int a = ROWS_ACCEPTED; a <= ROWS_DISCARDED; a++) begin
      expect_reg(a, 0, "reset value");
      if (last_latency > 40)
        fail($sformatf("status read of 0x%03x took %0d cycles", a, last_latency));
    end
    foreach (unmapped[i])
      expect_reg(unmapped[i], 0, "unmapped reset value");

    // status reads and gain commits move reg_rdata only with reg_ack
    write_reg(BAND_ROWS, 'h5a);
    for (int a = ROWS_ACCEPTED; a <= ROWS_DISCARDED; a++) begin
      expect_plain(BAND_ROWS, 'h5a, "BAND_ROWS before a status read");
      held_access(0, a, 0, 0, $sformatf("read of 0x%03x after BAND_ROWS", a));
    end

    // gain commits, GAIN_HI then read back after another write with each bit once at 0
    write_reg(GAIN_INDEX, 7);
    foreach (patterns[p]) begin
      write_reg(GAIN_LO, patterns[p]);
      expect_plain(BAND_ROWS, 'h5a, "BAND_ROWS before a gain write");
      held_access(1, GAIN_HI, patterns[p], 0, "GAIN_HI commit after BAND_ROWS");
      engine.write_gain(7 + p, patterns[p], patterns[p]);
      write_reg(GAIN_LO, ~patterns[p]);
      expect_plain(GAIN_HI, patterns[p], "GAIN_HI after a GAIN_LO write");
    end

    // read-write fields
    write_reg(CTRL, 'hffff_fffe);
    expect_plain(CTRL, 0, "CTRL written 0xfffffffe");
    write_reg(BAND_ROWS, 'hffff_ffff);
    expect_plain(BAND_ROWS, 'hff, "BAND_ROWS written with ones");
    write_reg(BAND_ROWS, 'h1234_5600);
    expect_plain(BAND_ROWS, 0, "BAND_ROWS written 0x12345600");
    write_reg(FRAME_ROWS, 'hffff_ffff);
    expect_plain(FRAME_ROWS, 'hfff, "FRAME_ROWS written with ones");
    write_reg(BLACK_LEVEL, 'hffff_ffff);
    expect_plain(BLACK_LEVEL, 'hfff, "BLACK_LEVEL written with ones");
    write_reg(GAIN_INDEX, 'hffff_ffff);
    expect_plain(GAIN_INDEX, 'h1ff, "GAIN_INDEX written with ones");
    write_reg(GAIN_LO, 'hffff_ffff);
    expect_plain(GAIN_LO, 'hff_ffff, "GAIN_LO written with ones");

    // a GAIN_HI write commits word 511 and wraps the index
    write_reg(GAIN_HI, 'hffff_ffff);
    engine.write_gain(511, 'hff_ffff, 'hff_ffff);
    expect_plain(GAIN_HI, 'hff_ffff, "GAIN_HI written with ones");
    expect_plain(GAIN_INDEX, 0, "GAIN_INDEX after a commit at 511");

    // read-only, write-one-to-clear and unmapped writes
    for (int a = ROWS_ACCEPTED; a <= ROWS_DISCARDED; a++) begin
      write_reg(a, 'hffff_ffff);
      expect_reg(a, 0, "counter after a write");
    end
    write_reg(ID, 0);
    expect_plain(ID, 'h5044_4146, "ID after a write");
    write_reg(STATUS, 'hffff_ffff);
    expect_plain(STATUS, 0, "STATUS after writing ones");
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], 'hffff_ffff);
      expect_reg(unmapped[i], 0, "unmapped after a write");
    end
    expect_plain(BAND_ROWS, 0, "BAND_ROWS after unmapped writes");

    // full table of non-unity gains
    load_gains(GAINS_RANDOM);
    gain_word(GAINS_RANDOM, 100, low, high);
    write_reg(GAIN_INDEX, 100);
    write_reg(GAIN_LO, low);
    start_engine(2, 4, 80);
    expect_status(1, "STATUS enabled");

    // configuration and gain writes while enabled
    write_reg(BAND_ROWS, 5);
    write_reg(FRAME_ROWS, 9);
    write_reg(BLACK_LEVEL, 7);
    expect_plain(BAND_ROWS, 2, "BAND_ROWS written while enabled");
    expect_plain(FRAME_ROWS, 4, "FRAME_ROWS written while enabled");
    expect_plain(BLACK_LEVEL, 80, "BLACK_LEVEL written while enabled");
    write_reg(GAIN_HI, high);
    expect_status(5, "STATUS after a refused gain write");
    expect_plain(GAIN_INDEX, 100, "GAIN_INDEX after a refused gain write");

    // a frame with the old settings, core busy seen while a row runs
    busy_seen = 0;
    pixels_done = 0;
    fork
      begin
        for (int r = 0; r < 4; r++)
          send_pd(r == 0 ? START : PD, random_row());
        pixels_done = 1;
      end
      begin
        while (!pixels_done) begin
          read_reg(STATUS, value);
          if (value[1])
            busy_seen = 1;
          if (value[0] != 1 || value[2] != 1)
            fail($sformatf("STATUS 0x%08x while enabled after a refused write", value));
        end
      end
    join
    if (!busy_seen)
      fail("STATUS[1] never seen high while rows ran");
    drain();
    wait_quiet(500);
    expect_plain(STATUS, 5, "STATUS when idle");
    check_counters("after the first frame");
    check_cycle_counters("after the first frame");
    write_reg(ROWS_ACCEPTED, 'hffff_ffff);
    write_reg(BAND_CYCLES, 'hffff_ffff);
    check_counters("after counter writes");

    // write-one-to-clear
    write_reg(STATUS, 'h3);
    expect_status(5, "STATUS after writing 0x3");
    write_reg(STATUS, 'h4);
    expect_status(1, "STATUS after writing 0x4");

    // dropped and discarded counts, none while disabled
    stop_engine();
    expect_status(0, "STATUS disabled");
    send_pd(PD, random_row(), 50);
    send_pd(START, random_row());
    start_engine(2, 4, 80);
    send_pd(PD, random_row());
    send_pd(START, random_row(), 700);
    send_pd(PD, random_row());
    send_pd(PD, random_row());
    send_pd(PD, random_row());
    drain();
    check_counters("after dropped and discarded rows");

    // BAND_ROWS at 0 acts as 1
    stop_engine();
    start_engine(0, 0, 80);
    send_pd(START, random_row());
    send_pd(PD, random_row());
    drain();
    check_counters("with BAND_ROWS at 0");
  endtask

  // ---------------------------------------------------------------------
  // frame handling

  task automatic test_frames();
    Row row;
    set_watchdog(4.0e6);
    load_gains(GAINS_RANDOM);

    // 40 rows in bands of 16, the short last band leaves at once
    engine.check_latency = 1;
    start_engine(16, 40, 50);
    for (int r = 0; r < 40; r++)
      send_pd(r == 0 ? START : PD, random_row());
    pix_idle(3000);
    drain();
    check_counters("after 40 rows");
    stop_engine();

    // a short frame-start row
    start_engine(4, 5, 50);
    send_pd(START, random_row());
    send_pd(PD, random_row());
    send_pd(PD, random_row());
    send_pd(START, random_row(), 200);
    for (int r = 0; r < 4; r++)
      send_pd(PD, random_row());

    // rst_rd_n during a frame-start row
    send_pd(START, random_row());
    send_pd(PD, random_row());
    row = random_row();
    pix_run(START, 300, row);
    rst_rd_n = 0;
    engine.input_reset(core_cycle);
    pix_run(START, BINS - 300, row, 300);
    pix_idle(20);
    rst_rd_n = 1;
    pix_idle(ROW_GAP);
    send_pd(PD, random_row());
    send_pd(START, random_row());
    for (int r = 0; r < 4; r++)
      send_pd(PD, random_row());
    pix_idle(2000);
    drain();
    check_counters("after frame starts");
    stop_engine();

    // the last row of a frame discarded, then dropped
    start_engine(8, 8, 50);
    for (int r = 0; r < 7; r++)
      send_pd(r == 0 ? START : PD, random_row());
    send_pd(PD, random_row(), 1023, ROW_TAKEN, 3000);
    for (int r = 0; r < 7; r++)
      send_pd(r == 0 ? START : PD, random_row(), BINS, ROW_TAKEN, r == 6 ? 1 : ROW_GAP);
    send_pd(PD, random_row(), BINS, ROW_DROPPED, 3000);
    drain();
    check_counters("after lost last rows");
  endtask

  // ---------------------------------------------------------------------
  // gain writes against rows

  task automatic test_gains();
    Row row;
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] earlier;
    bit [31:0] later;
    longint ack_cycle;
    longint row_end;
    row_fate_e fate;
    set_watchdog(3.0e6);
    load_gains(GAINS_RANDOM);

    // disable near word 100 of a row, then gain writes at once
    start_engine(2, 0, 30);
    send_pd(START, random_row());
    row = random_row();
    pix_run(PD, BINS, row);
    engine.pd_row(row, PD, BINS, ROW_TAKEN, pix_last_cycle);
    row_end = pix_last_cycle;
    fork
      pix_idle(ROW_GAP);
      begin
        while (core_cycle < row_end + 190)
          @(posedge clk_core);
        write_reg(CTRL, 0);
        engine.disable_engine();
        write_reg(GAIN_INDEX, 300);
        for (int w = 300; w < 316; w++) begin
          gain_word(GAINS_RANDOM, w, low, high);
          write_reg(GAIN_LO, low);
          write_reg(GAIN_HI, high);
          if (w == 300) begin
            ack_cycle = core_cycle;
            if (ack_cycle < row_end + BINS)
              fail($sformatf("gain write acknowledged %0d cycles after the row's last beat", ack_cycle - row_end));
          end
          engine.write_gain(w, low, high);
        end
      end
    join
    expect_status(0, "STATUS after gain writes while disabled");
    drain();
    start_engine(2, 0, 30);
    send_pd(START, random_row());
    send_pd(PD, random_row());
    drain();
    stop_engine();

    // a gain write as a row starts after a disable
    for (int trial = 0; trial < 9; trial++) begin
      int index;
      index = 400 + trial;
      gain_word(GAINS_RANDOM, index, low, high);
      write_reg(GAIN_INDEX, index);
      write_reg(GAIN_LO, low);
      start_engine(1, 0, 30);
      read_reg(ROWS_ACCEPTED, earlier);
      row = random_row();
      fork
        begin
          pix_run(START, BINS, row);
          row_end = pix_last_cycle;
          pix_idle(ROW_GAP);
        end
        begin
          wait_rd(BINS - 12);
          #(trial * 25.0 + 0.4);
          write_reg(CTRL, 0);
          write_reg(GAIN_HI, high);
          ack_cycle = core_cycle;
        end
      join
      wait_core(200);
      read_reg(ROWS_ACCEPTED, later);
      fate = later == earlier + 1 ? ROW_TAKEN : ROW_CORE_DISCARDS;
      if (later != earlier && later != earlier + 1)
        fail($sformatf("ROWS_ACCEPTED went from %0d to %0d over one row", earlier, later));
      if (fate == ROW_TAKEN && ack_cycle < row_end + BINS)
        fail($sformatf("gain write acknowledged %0d cycles after the last beat of a row it met", ack_cycle - row_end));
      note($sformatf("disable %0d ns from the last beat: row %s, gain write after %0d cycles", trial * 25 - 100,
                     fate.name(), ack_cycle - row_end));
      engine.pd_row(row, START, BINS, fate, row_end);
      engine.disable_engine();
      engine.write_gain(index, low, high);
      expect_status(0, "STATUS after a gain write while disabling");
    end
    drain();

    // the gain table survives a core reset
    start_engine(2, 0, 30);
    send_pd(START, random_row());
    send_pd(PD, random_row());
    row = random_row();
    pix_run(PD, 400, row);
    rst_core_n = 0;
    engine.core_reset();
    pix_run(PD, BINS - 400, row, 400);
    rst_core_n = 1;
    engine.pd_row(row, PD, BINS, ROW_TAKEN, pix_last_cycle);
    pix_idle(ROW_GAP);
    send_pd(PD, random_row());
    for (int r = 0; r < 4; r++)
      send_pd(r == 0 ? START : PD, random_row());
    drain();
    check_counters("after the core reset");
  endtask

  // ---------------------------------------------------------------------
  // curve and minimum edge cases

  task automatic expect_minima(int disparity);
    Band band;
    band = engine.expected[engine.expected.size() - 1];
    band.compute();
    for (int w = 0; w < 8; w++)
      if (int'(band.words[1 + 34 * w + 33]) != disparity)
        fail($sformatf("bench: scene with disparity %0d gives its minimum at %0d in window %0d", disparity,
                       int'(band.words[1 + 34 * w + 33]), w));
  endtask

  task automatic test_disparity();
    Row row;
    Band band;
    int rows;
    set_watchdog(5.0e6);
    rows = 255;
    void'($value$plusargs("dark_rows=%d", rows));
    load_gains(GAINS_FULL_SCALE);

    // known disparities near 16,000 per compensated bin, 3% texture
    start_engine(2, 0, 0);
    send_pd(START, scene_row(-6, 3900, 11));
    send_pd(PD, scene_row(-6, 3900, 11));
    expect_minima(-6);
    send_pd(START, scene_row(11, 3900, 12));
    send_pd(PD, scene_row(11, 3900, 12));
    expect_minima(11);
    send_pd(START, scene_row(-16, 3900, 13));
    send_pd(PD, scene_row(-16, 3900, 13));
    expect_minima(-16);
    drain();
    stop_engine();

    // a band of dark right bins needs 30 bits for its minimum
    start_engine(255, 0, 64);
    row = dark_right_row(64);
    for (int r = 0; r < rows; r++)
      send_pd(r == 0 ? START : PD, row);
    band = engine.expected[0];
    band.compute();
    if (rows == 255 && band.words[33] < 32'h2000_0000)
      fail("bench: dark band minimum below 30 bits");
    for (int w = 0; w < 8; w++)
      if (band.words[1 + 34 * w + 33] != 32'hffff_fff0)
        fail("bench: dark band minimum shift is not -16");
    drain();
    check_counters("after the dark band");
  endtask

  // ---------------------------------------------------------------------
  // shift and capture at the ports

  localparam int CHAIN_LIMIT = 2000;
  localparam real SETTLE = 250.0;

  bit stitched = 0;

  // one scan_clk cycle, the stream word taken from the values before its edge
  task automatic scan_pulse();
    #10.0;
    if (core_in_test && test_se && !stitched && crv_valid && crv_ready)
      take_word(crv_data, crv_last);
    scan_clk = 1;
    #20.0;
    scan_clk = 0;
    #10.0;
  endtask

  task automatic scan_pulses(int count);
    repeat (count)
      scan_pulse();
  endtask

  task automatic scan_beat(bit valid, int tag, bit [47:0] data);
    pix_valid = valid;
    pix_tag = 2'(tag);
    pix_data = data;
    scan_pulse();
  endtask

  task automatic scan_access(input bit write, input int address, input bit [31:0] wdata, output bit [31:0] rdata);
    bit acked;
    bit done;
    done = 0;
    fork
      begin
        reg_access(write, address, wdata, rdata, acked);
        done = 1;
      end
      while (!done)
        scan_pulse();
    join
    if (!acked)
      fail($sformatf("access to 0x%03x on scan_clk not acknowledged", address));
  endtask

  task automatic scan_expect(int address, bit [31:0] expected, string what);
    bit [31:0] value;
    scan_access(0, address, 0, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x", what, address, value, expected));
  endtask

  // switched with clk_reg and scan_clk both low, so the register clock mux makes no edge
  task automatic set_test_mode(bit value);
    @(negedge clk_reg);
    #(DRIVE);
    test_mode = value;
    #(SETTLE);
  endtask

  // scan_clk stays low for more than eight functional cycles after test_se moves
  task automatic set_scan_enable(bit value);
    test_se = value;
    #(SETTLE);
  endtask

  // Capture pulses show as changes of the offered word. A word that moved
  // while crv_ready was high was transferred.
  task automatic capture(bit core, bit rd, output int transfers);
    bit valid;
    bit [31:0] data;
    bit last;
    test_occ_core = core;
    test_occ_rd = rd;
    #(SETTLE);
    test_se = 0;
    transfers = 0;
    valid = crv_valid;
    data = crv_data;
    last = crv_last;
    repeat (60) begin
      @(posedge clk_core);
      #(DRIVE);
      if (crv_valid !== valid || crv_data !== data || crv_last !== last) begin
        if (valid && crv_ready) begin
          take_word(data, last);
          transfers++;
        end
        valid = crv_valid;
        data = crv_data;
        last = crv_last;
      end
    end
    test_occ_core = 0;
    test_occ_rd = 0;
  endtask

  task automatic expect_offered(int index, string what);
    Band band;
    if (engine.expected.size() == 0) begin
      fail($sformatf("%s: no band in flight", what));
      return;
    end
    band = engine.expected[0];
    if (!band.computed)
      band.compute();
    if (received.size() != index)
      fail($sformatf("%s: %0d words of the band taken, expected %0d", what, received.size(), index));
    if (crv_valid !== 1 || crv_data !== band.words[index] || crv_last !== (index == BAND_WORDS - 1))
      fail($sformatf("%s: stream offers %0d/0x%08x/%0d, expected word %0d (%s) 0x%08x", what, crv_valid, crv_data,
                     crv_last, index, word_name(index), band.words[index]));
  endtask

  // Ones fill every chain, then zeros and ones again must each reach test_so
  // after the chain's own length, in either polarity. Without chains test_so
  // never moves.
  task automatic check_chains();
    int length[8];
    bit [7:0] filled;
    string lengths;
    test_si = 8'hff;
    scan_pulses(CHAIN_LIMIT);
    filled = test_so;

    test_si = 8'h00;
    foreach (length[c])
      length[c] = 0;
    for (int p = 1; p <= CHAIN_LIMIT; p++) begin
      scan_pulse();
      foreach (length[c])
        if (length[c] == 0 && test_so[c] !== filled[c])
          length[c] = p;
    end
    stitched = 0;
    foreach (length[c])
      if (length[c] > 0)
        stitched = 1;
    if (!stitched) begin
      note($sformatf("test_so stays at 0x%02x while ones and zeros are shifted in, so the design has no scan chains",
                     test_so));
      return;
    end

    test_si = 8'hff;
    for (int p = 1; p <= CHAIN_LIMIT; p++) begin
      scan_pulse();
      foreach (length[c])
        if (test_so[c] !== (p >= length[c] ? filled[c] : !filled[c]) || length[c] == 0)
          fail($sformatf("chain %0d: test_so %0d after %0d pulses of ones, length %0d seen with zeros", c, test_so[c],
                         p, length[c]));
    end
    lengths = "";
    foreach (length[c])
      lengths = {lengths, $sformatf(" %0d", length[c])};
    note($sformatf("scan chain lengths%s", lengths));
  endtask

  // the functional logic steps once for every pulse its domain receives
  task automatic shift_and_capture();
    Band band;
    Row row;
    bit [31:0] value;
    int transfers;
    int split;

    // one stream word a scan pulse, none from clk_core alone
    expect_offered(0, "entering shift");
    crv_ready = 1;
    wait_core(30);
    expect_offered(0, "clk_core running in shift");
    scan_pulses(10);
    wait_core(30);
    expect_offered(10, "after ten scan pulses");

    // register accesses on scan_clk, with snapshots from both functional domains
    crv_ready = 0;
    scan_expect(ID, 'h5044_4146, "ID in shift");
    if (last_latency != 3)
      fail($sformatf("read in shift answered after %0d scan pulses, expected 3", last_latency));
    scan_access(1, GAIN_INDEX, 'h0a5, value);
    scan_expect(GAIN_INDEX, 'h0a5, "GAIN_INDEX written in shift");
    scan_expect(ROWS_ACCEPTED, engine.rows_accepted, "ROWS_ACCEPTED in shift");
    scan_expect(ROWS_DISCARDED, engine.rows_discarded, "ROWS_DISCARDED in shift");
    expect_offered(10, "after register accesses in shift");

    // capture with test_occ_core, two words
    band = engine.expected[0];
    if (band.words[10] == band.words[11] || band.words[11] == band.words[12])
      fail("bench: stream words 10 to 12 repeat, so capture pulses would not show");
    crv_ready = 1;
    capture(1, 0, transfers);
    if (transfers != 2)
      fail($sformatf("capture with test_occ_core moved the stream %0d words, expected 2", transfers));
    expect_offered(12, "after a capture with test_occ_core");

    // capture without it, then a register read on scan_clk while the core stays stopped
    set_scan_enable(1);
    scan_pulses(3);
    expect_offered(15, "after three more scan pulses");
    capture(0, 0, transfers);
    if (transfers != 0)
      fail($sformatf("capture without test_occ_core moved the stream %0d words", transfers));
    scan_expect(BAND_ROWS, 1, "BAND_ROWS read on scan_clk in capture");
    wait_core(30);
    expect_offered(15, "after a register read in capture");

    // A PD row on scan pulses, the band still draining. A capture with
    // test_occ_rd takes beats 500 and 501, which are equal, so the row has
    // 1,024 beats only if it gives exactly two clk_rd pulses.
    set_scan_enable(1);
    row = random_row();
    split = 500;
    row.beat[split + 1] = row.beat[split];
    for (int b = 0; b < split; b++)
      scan_beat(1, PD, row.beat[b]);
    pix_valid = 1;
    pix_tag = PD;
    pix_data = row.beat[split];
    capture(0, 1, transfers);
    if (transfers != 0)
      fail($sformatf("capture of clk_rd alone moved the stream %0d words", transfers));
    set_scan_enable(1);
    for (int b = split + 2; b < BINS; b++)
      scan_beat(1, PD, row.beat[b]);
    for (int c = 0; c < 20; c++)
      scan_beat(0, int'(random.next() % 4), random.word48());
    engine.pd_row(row, PD, BINS, ROW_TAKEN, core_cycle);

    // the row's band leaves on scan pulses as well
    for (int p = 0; p < 4000 && engine.expected.size() > 0; p++)
      scan_pulse();
    if (engine.expected.size() > 0)
      fail("the row sent in shift gave no band within 4000 scan pulses");
    scan_expect(ROWS_ACCEPTED, engine.rows_accepted, "ROWS_ACCEPTED after a row in shift");
  endtask

  task automatic test_scan_modes();
    set_watchdog(3.0e6);
    shadow_reset();
    shadow_on = 1;
    load_gains(GAINS_RANDOM);

    // a band waiting on the stream, a short row counted at the input
    start_engine(1, 0, 40);
    ready_mode = 2;
    send_pd(START, random_row());
    send_pd(PD, random_row(), 300);
    while (!crv_valid)
      @(posedge clk_core);
    wait_core(20);

    // into shift, the functional clocks running throughout
    core_in_test = 1;
    ready_mode = 3;
    scan_free = 0;
    #41.0;
    set_test_mode(1);
    set_scan_enable(1);
    ports_scrambled = 1;
    check_chains();
    if (!stitched) begin
      ports_scrambled = 0;
      shift_and_capture();
    end

    // back to functional mode
    crv_ready = 0;
    ready_mode = 2;
    set_scan_enable(0);
    set_test_mode(0);
    scan_free = 1;
    fork
      free_scan();
    join_none
    wait_core(30);

    // shifted chains leave no state to judge, so only the RTL goes on without a reset
    if (!stitched) begin
      core_in_test = 0;
      ready_mode = 0;
      send_pd(START, random_row());
      send_pd(PD, random_row());
      drain();
      check_counters("after test mode");
    end

    // every domain reset, then an ordinary frame
    pulse_reset(1, 1, 1, RESET_MIN);
    engine.core_reset();
    engine.input_reset(core_cycle);
    engine.disable_engine();
    shadow_reset();
    wait_core(30);
    received.delete();
    ports_scrambled = 0;
    core_in_test = 0;
    ready_mode = 0;

    // shifting drives the macro pins from the chains, so the gain table is loaded again
    if (stitched)
      load_gains(GAINS_RANDOM);
    start_engine(2, 0, 40);
    for (int r = 0; r < 4; r++)
      send_pd(r == 0 ? START : PD, random_row());
    drain();
    check_counters("after test mode and a reset");
  endtask

  // ---------------------------------------------------------------------
  // main

  // Between clock phases every domain is reset and clk_core changes while its
  // domain is held, so the bench starts again from its reset state.
  task automatic next_phase(real period);
    ready_mode = 0;
    reg_abort = 1;
    rst_reg_n = 0;
    rst_rd_n = 0;
    rst_core_n = 0;
    #(RESET_MIN);
    core_period = period;
    #(RESET_MIN);
    rst_reg_n = 1;
    reg_abort = 0;
    #13;
    rst_rd_n = 1;
    #11;
    rst_core_n = 1;
    engine = new();
    received.delete();
    tolerant = 0;
    candidates.delete();
    candidate_next = 0;
    last_frame = -1;
    bands_received = 0;
    bands_cut = 0;
    worst_latency = 0;
    wait_reg(4);
  endtask

  function automatic void name_phase();
    int megahertz;
    megahertz = int'($floor(1000.0 / core_period + 0.01));
    figure_suffix = "";
    label = test_name;
    if ($test$plusargs("core_period_ns="))
      label = $sformatf("%s, clk_core %0.3f ns", test_name, core_period);
    if (core_period < given_period - 0.001 || core_period > given_period + 0.001)
      figure_suffix = $sformatf("_%0dmhz", megahertz);
  endfunction

  initial begin
    bit [63:0] seed;
    seed = 64'd20240611;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    random = new(seed);
    ready_random = new(seed + 1);
    engine = new();

    #400;
    rst_reg_n = 1;
    #13;
    rst_rd_n = 1;
    #11;
    rst_core_n = 1;
    wait_reg(4);

    foreach (core_periods[phase]) begin
      if (phase > 0)
        next_phase(core_periods[phase]);
      name_phase();
      case (test_name)
        "workload": test_workload();
        "resets_rows": test_resets_rows();
        "resets_registers": test_resets_registers();
        "backpressure": test_backpressure();
        "malformed": test_malformed();
        "saturate": test_saturate();
        "registers": test_registers();
        "frames": test_frames();
        "gains": test_gains();
        "disparity": test_disparity();
        "test_mode": test_scan_modes();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      wait_quiet(3000);
      if (engine.expected.size() > 0)
        fail($sformatf("%0d bands never arrived", engine.expected.size()));
      note($sformatf("%0d bands received, %0d cut by a reset, worst checked latency %0d cycles", bands_received,
                     bands_cut, worst_latency));
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

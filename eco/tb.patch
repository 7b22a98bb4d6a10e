--- a/tb/pdaf_tb.sv
+++ b/tb/pdaf_tb.sv
@@ -717,12 +717,19 @@
     expect_reg(GAIN_INDEX, 0, "GAIN_INDEX after 512 gain words");
   endtask
 
+  // the core counters wrap, the input counters stop at 65,535
+  localparam int INPUT_COUNT_LIMIT = 'hffff;
+
+  function automatic int input_count(int count);
+    return count > INPUT_COUNT_LIMIT ? INPUT_COUNT_LIMIT : count;
+  endfunction
+
   // counters against the model, at a quiet point
   task automatic check_counters(string what);
     expect_reg(ROWS_ACCEPTED, engine.rows_accepted & 'hffff, {what, ": ROWS_ACCEPTED"});
     expect_reg(BANDS, engine.bands & 'hffff, {what, ": BANDS"});
-    expect_reg(ROWS_DROPPED, engine.rows_dropped & 'hffff, {what, ": ROWS_DROPPED"});
-    expect_reg(ROWS_DISCARDED, engine.rows_discarded & 'hffff, {what, ": ROWS_DISCARDED"});
+    expect_reg(ROWS_DROPPED, input_count(engine.rows_dropped), {what, ": ROWS_DROPPED"});
+    expect_reg(ROWS_DISCARDED, input_count(engine.rows_discarded), {what, ": ROWS_DISCARDED"});
   endtask
 
   task automatic check_cycle_counters(string what);
@@ -1339,6 +1346,107 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // input counters at their limit
+
+  // One-beat PD rows. Spaced rows carry PD alone with an idle cycle between
+  // them; otherwise frame-start and PD rows alternate, so that each beat is a
+  // row of its own and no row reaches the frame's last.
+  task automatic short_rows(int rows, bit spaced, row_fate_e fate);
+    int tag;
+    tag = START;
+    for (int r = 0; r < rows; r++) begin
+      send_pd(spaced ? PD : tag, null, 1, fate, spaced ? 1 : 0);
+      tag = tag == START ? PD : START;
+    end
+    pix_idle(ROW_GAP);
+  endtask
+
+  function automatic int model_count(int address);
+    return address == ROWS_DROPPED ? engine.rows_dropped : engine.rows_discarded;
+  endfunction
+
+  // rows of one cause up to the limit and past it
+  task automatic run_to_limit(int address, string what, bit spaced, row_fate_e fate);
+    int rows;
+    rows = INPUT_COUNT_LIMIT - model_count(address);
+    short_rows(rows, spaced, fate);
+    expect_reg(address, INPUT_COUNT_LIMIT, {what, " at the limit"});
+    note($sformatf("%s at %0d after %0d short rows", what, INPUT_COUNT_LIMIT, rows));
+    short_rows(1, spaced, fate);
+    expect_reg(address, INPUT_COUNT_LIMIT, {what, " one row past the limit"});
+    short_rows(7, spaced, fate);
+    expect_reg(address, INPUT_COUNT_LIMIT, {what, " eight rows past the limit"});
+  endtask
+
+  task automatic send_frame();
+    for (int r = 0; r < 4; r++)
+      send_pd(r == 0 ? START : PD, random_row());
+  endtask
+
+  // rst_rd_n alone, the counters cleared
+  task automatic reset_input(string what);
+    pulse_reset(1, 0, 0, RESET_MIN);
+    engine.input_reset(core_cycle);
+    pix_idle(ROW_GAP);
+    expect_reg(ROWS_DROPPED, 0, {what, ": ROWS_DROPPED after rst_rd_n"});
+    expect_reg(ROWS_DISCARDED, 0, {what, ": ROWS_DISCARDED after rst_rd_n"});
+  endtask
+
+  task automatic test_saturate();
+    watchdog_ns = 5.0e6;
+    load_gains(GAINS_RANDOM);
+    start_engine(2, 4, 40);
+
+    // rows with a wrong beat count
+    send_frame();
+    run_to_limit(ROWS_DISCARDED, "ROWS_DISCARDED", 0, ROW_TAKEN);
+    send_frame();
+    drain();
+    check_counters("after discarded rows past the limit");
+    reset_input("discarded rows");
+    send_pd(START, null, 1);
+    expect_reg(ROWS_DISCARDED, 1, "ROWS_DISCARDED after one short row");
+    for (int r = 0; r < 3; r++)
+      send_pd(PD, random_row());
+    drain();
+    check_counters("after the first discarded row");
+
+    // rows skipped while the input waits for a frame start
+    stop_engine();
+    start_engine(2, 4, 40);
+    run_to_limit(ROWS_DROPPED, "ROWS_DROPPED by skipped rows", 1, ROW_TAKEN);
+    send_frame();
+    drain();
+    check_counters("after skipped rows past the limit");
+    reset_input("skipped rows");
+    send_pd(PD, null, 1);
+    expect_reg(ROWS_DROPPED, 1, "ROWS_DROPPED after one skipped row");
+
+    // Rows dropped behind a request the core leaves open. With the stream
+    // stalled, the band of rows 1 and 2 holds the curve memory and that of
+    // rows 3 and 4 waits for the correlator, so the request of row 7 waits for
+    // a bank and every row after it is dropped until the stream moves.
+    ready_mode = 2;
+    send_frame();
+    for (int r = 0; r < 3; r++)
+      send_pd(r == 0 ? START : PD, random_row());
+    run_to_limit(ROWS_DROPPED, "ROWS_DROPPED by dropped rows", 0, ROW_DROPPED);
+    ready_mode = 0;
+    drain(20000);
+    send_frame();
+    drain();
+    check_counters("after dropped rows past the limit");
+    reset_input("dropped rows");
+    send_pd(START, random_row(), BINS, ROW_TAKEN, 4);
+    send_pd(PD, null, 1, ROW_DROPPED);
+    expect_reg(ROWS_DROPPED, 1, "ROWS_DROPPED after one dropped row");
+    for (int r = 0; r < 2; r++)
+      send_pd(PD, random_row());
+    drain();
+    check_counters("after the first dropped row");
+  endtask
+
+  // ---------------------------------------------------------------------
   // registers and the gain table
 
   task automatic expect_plain(int address, bit [31:0] expected, string what);
@@ -2059,6 +2167,7 @@
       "resets_registers": test_resets_registers();
       "backpressure": test_backpressure();
       "malformed": test_malformed();
+      "saturate": test_saturate();
       "registers": test_registers();
       "frames": test_frames();
       "gains": test_gains();

bench_118mhz: the sign-off bench at 8.474 ns as well as 8.0 ns
==============================================================

From release 3.0 the bench ran clk_core only at 8.0 ns, so nothing simulated the requirements' 118 MHz. At 8.0 ns clk_core reads the row buffer a word faster than clk_rd writes it and the core's lead only grows, while at 8.474 ns the next row's writes gain about 8.5 words over a row and only the 16-word lead keeps the reads ahead. Releasing the row buffer at the first word read instead of the 16th passed every check at 8.0 ns. Control mutant 103 of release 3.0's draw, which releases it at every word but the 16th, survived for the same reason.

Change
------

Commit 94d0c93 gives the bench ``+core_period_ns=P1[,P2]``, which runs a test once at each clk_core period with every domain reset between the phases and takes precedence over the ``+period_ns`` that sign-off appends. The twelve runs are:

======================================================  =========  ==================================
run                                                     clk_core   change
======================================================  =========  ==================================
``+test=workload``                                      8.0 ns     unchanged, power's run
``+test=workload +core_period_ns=8.474``                8.474 ns   new, figures ``*_118mhz``
``+test=backpressure +core_period_ns=8.0,8.474``        both       row start after a waiting request
``+test=resets_rows +core_period_ns=8.0,8.474``         both       takes ``resets_alone``'s cases
other eight runs                                        8.0 ns     unchanged
======================================================  =========  ==================================

The new case in ``+test=backpressure`` stalls the stream until row 4's request waits for a free accumulator bank, and then starts row 5 at a sweep of clk_rd offsets after band 1's last word, every 4 cycles from 0 to 28 and every cycle from 29 to 40. The first offset at which the row is taken was found on an instrumented copy of the RTL: 34 at 8.0 ns and 36 at 8.474 ns. The bench itself never reads inside the design, and it fails if the rows behind the waiting request stop bracketing the moment the request completes.

Results
-------

``signoff run --only lock,design,bench,coverage,mutants`` on the mended RTL passed with these figures, and the run of record gave the same::

    figures: bench_row_cycles=1029 bench_band_cycles=1096 bench_band_latency_cycles=2410 bench_row_cycles_118mhz=1029 bench_band_cycles_118mhz=1096 bench_band_latency_cycles_118mhz=2410

The twelve runs took 24.2 s together against the bench's 40 s, the longest ``+test=resets_rows`` at 6.0 s. Coverage was 100% of lines and 99.79% of branches. The mutants check caught 27 of 30 and 20 of 20 control mutants. Its control mutant 102 is release 3.0's 103, and ``+test=backpressure`` fails on it in the 8.474 ns phase alone (21 errors).

``tests/faults/compensate_release_first_word.patch`` releases the row buffer at the first word read. With it, the 8.0 ns phase of ``+test=backpressure`` passes (row 5 first taken at offset 8) and the 8.474 ns phase fails, and the other eleven runs pass::

    BENCH FAIL 3038232.6 ns [backpressure, clk_core 8.474 ns] band 24 word 103 (C[3][-16]): got 0x0009ba93, expected 0x00095090

Gate-level simulation of the new bench passed 24 of 24 on the working build (``signoff run --only gatesim``, 1,111 s), and the faults check 10 of 10.

Not covered
-----------

The other eight runs (registers, malformed, frames, gains, disparity, resets_registers, test_mode and saturate) run at 8.0 ns only, since the bench holds twelve runs at most. Release 2.0 ran all of them at 8.474 ns. Run by hand at 8.474 ns on the mended RTL with release 3.0's bench, all twelve of its runs passed.

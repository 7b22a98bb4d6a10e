crossing_faults: release 3.0's read data, core reset and crossing faults
========================================================================

Release 3.0 broke three rules of the interface and specification. The mends are in commit d9bd9e9 and the tests in 94d0c93. Each test was run by hand with Verilator (the bench's own build, ``+period_ns=8.0``) on release 3.0's RTL and on the mended RTL, with the bench of 94d0c93.

Read data before the acknowledge
--------------------------------

``pdaf_regs`` loaded ``reg_rdata`` in state RELEASE, as soon as the synchronised acknowledge of a status read or ``GAIN_HI`` commit rose, but raised ``reg_ack`` only in FINISH, once the acknowledge had fallen again. The crossed value now waits in ``crossed_value`` (16 flops behind ``u_gate_crossed``), and ``reg_rdata`` takes it at the edge that raises ``reg_ack``. Plain accesses keep their timing.

The bench's monitor judges ``reg_rdata`` at every clk_reg edge of every run, and a directed case in ``+test=registers`` reads ``BAND_ROWS`` and then each of 0x010 to 0x015. On release 3.0 every run fails, since every run commits gains, and the directed case reports (run without the monitor)::

    BENCH FAIL 4393.8 ns [registers] read of 0x010 after BAND_ROWS: reg_rdata changed from 0x0000005a to 0x00000000 at edge 7, before reg_ack

On the mended RTL every run ends with ``BENCH PASS``.

A request pending through a core reset
--------------------------------------

After ``rst_core_n`` the enable and request synchronisers of ``pdaf_accumulate`` filled in the same cycle. ``take`` fired while ``core_enable`` was still 0, because ``enable_rise`` set it at that same edge, so the request was acknowledged and discarded with its frame-start flag and the core dropped the rest of that PD frame. The core now takes no request until three edges after its reset (a two-bit ``settle`` counter), which covers a first synchroniser stage that resolves a cycle late, and none while a rise is pending (``enable_sync`` high and ``core_enable`` low). A request that reaches a disabled core is still acknowledged and discarded.

``+test=resets_rows`` sends a frame-start row with ``BAND_ROWS`` 1, and one clk_rd cycle after its last beat asserts ``rst_core_n`` for 320 ns, and in a second case for 10 us across the row's end, at both clocks. On release 3.0::

    BENCH FAIL 552221.7 ns [resets_rows, clk_core 8.000 ns] 4 bands missing, the first with header 0x00000001 (1 rows)
    BENCH FAIL 552473.3 ns [resets_rows, clk_core 8.000 ns] after a frame-start request pending across rst_core_n: ROWS_ACCEPTED: register 0x010 reads 0x00000000, expected 0x00000004

On the mended RTL the run passes with the band of one row (frame 0, band 0) after each reset.

Crossing data under a reset
---------------------------

``rst_rd_n`` cleared ``row_req_data``, ``row_req_first`` and ``row_req_last`` together with ``row_req``, while the core's synchroniser could still show the request for two clk_core cycles and the core read the three flags directly in the cycle of the take. ``rst_reg_n`` likewise cleared ``BAND_ROWS``, ``FRAME_ROWS`` and ``BLACK_LEVEL`` while clk_core and clk_rd could be copying them at their enable's rise. A clear inside a clk_core edge's window can split the core's flops, for example ``row_active`` set and ``row_start`` not, and the core then waits for a row end that never comes.

The flags now have no reset and load only as ``row_req`` rises, as the gain index and word already did. The three settings lose their asynchronous clear and take their reset values at the first clk_reg edge after the synchronised release (``config_fresh``, ``u_gate_shape``), at least 320 ns after the enable fell. Zero-delay simulation resolves every edge cleanly, so no run shows the old fault. The evidence is sign-off's crossings check with the waivers' new reasons, 13 of 13 items in mend_trial_1 and in the run of record::

    qualified/u_regs.cfg_band_rows     pass  39 crossings
    qualified/u_input.row_req_data     pass  204 crossings

The check judges the structure only and takes the data's stability from the reasons.

Macro pin traces
----------------

``scripts/macro_trace_compare.sh 6d66602`` compared every macro input pin over the 12 runs of release 3.0's bench on release 3.0's RTL and on the mended RTL. Eleven runs were identical. ``+test=resets_rows`` differed from 509,565.7 ns, where the mended RTL reads the row buffer and release 3.0 does not::

    resets_rows: traces differ (2156664 reference lines, 2156664 current), first differences:
    < MACRO 509565.700 pdaf_tb.dut.u_rowbuf_l.u_macro.trace_b B MEN=0 WEN=0 REN=0 ADDR=000 ...
    > MACRO 509565.700 pdaf_tb.dut.u_rowbuf_l.u_macro.trace_b B MEN=1 WEN=0 REN=1 ADDR=000 ...

A probe of ``u_accumulate`` on both RTLs shows a frame-start request arriving in the cycle of an enable rise. Release 3.0 took it with ``core_enable`` at 0 and discarded it, and the mended RTL takes it one cycle later, after the rise, and accumulates it::

    3.0:     509549.7 take=1 keep=0 data=1 first=1 en_sync=1 core_en=0 rise=1
    mended:  509549.7 take=0 keep=0 data=1 first=1 en_sync=1 core_en=0 rise=1
             509557.7 take=1 keep=1 data=1 first=1 en_sync=1 core_en=1 rise=0

That run checks its bands with tolerance for rows near a reset, so both pass.

Faults planted
--------------

``tests/faults/regs_rdata_before_ack.patch`` and ``tests/faults/accumulate_take_before_enable.patch`` put release 3.0's behaviour back into the mended RTL. With them, ``+test=registers`` and ``+test=resets_rows +core_period_ns=8.0,8.474`` fail, and sign-off's faults check passed 10 of 10 on the working build (``signoff run --only faults``, 1,062 s). ``frame_last_row_unflagged.patch`` was written again for the new context of ``pdaf_input``.

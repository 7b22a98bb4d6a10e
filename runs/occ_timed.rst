OCC pulses with delays
======================

The netlist OCC simulation of release 1.0 ran at zero delay, so it counted pulses but could not show their width. ``make occ-timed-sim`` (scripts/sim_occ_timed.sh) now simulates the two OCCs and the clock cells behind them with OpenSTA's SDF of the final database, written one corner a session from the flow's extraction of that corner (``6_final_slow.spef``, ``6_final_fast.spef``). scripts/occ_sdf.py cuts the SDF to 294 cells on ``signoff_rebuild_4``'s database (296 on ``signoff_rebuild_6``'s, with 207 clock-tree cells): the 26 OCC cells, the 63 cells ahead of them back to the ports or the first flop, and the 205 clock-tree cells from each OCC mux to 94 sampled clock pins (56 on clk_core, 8 of them macro pins, and 38 on clk_rd, 2 of them the row buffers' A_CLK). It reduces the SDF to the forms that Icarus 13 reads and fails on any other form. Every other cell runs at zero delay with 0.1 ns from clock to Q, and Icarus runs no timing checks, so setup and hold of the OCC flops are left to sign-off.

Each high and each low phase, at the OCC outputs and at the sampled pins, must last at least half of the period less its setup uncertainty: 4.1095 ns on clk_core and 4.0415 ns on clk_rd. The rule holds from the reset release to the end of the run, so a narrower phase at a mode change counts as a glitch. A capture with ``test_occ_*`` set must give exactly two pulses one period apart, and none without it. The sequences are those of the zero-delay bench: 480 sequences with 48 phases of the return to shift, 1,152 captures per domain.

Release 1.0 database
--------------------

On ``signoff_rebuild_4``'s final database the fast corner passed and the slow corner failed::

    FIGURE slow clk_rd clock pins: capture high min 4.255 ns, capture low min 4.036 ns, any window high min 4.255 ns, low min 4.036 ns, limit 4.0415 ns
    OCC TIMED FAIL: slow, 4032 violations over 480 sequences and 1152 captures
    OCC TIMED PASS: fast, 480 sequences, 1152 captures at 94 clock pins and 2 OCC outputs, 48 phases per clock, 4992 select moves, 0 violations

Only the row buffers' A_CLK pins failed. Their clock passes the clk_rd root chain (``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1``) and a pad of their own (another ``sg13g2_dlygate4sd2_1``), and each of these falls 30 to 40 ps slower than it rises, so the high phase grew by about 0.13 ns. The timer agreed: clk_rd's latest rising latency was 2.46 ns and its latest falling one 2.58 ns, at ``u_rowbuf_l`` A_CLK. Every count was right at both corners, with no pulse off two or none, capture pulses exactly one period apart and no select move while the mux inputs differed.

The clock-tree stage now puts the largest delay cell of clk_rd's root chain between two inverters (flow/cts.tcl), so that it stretches the low phase instead.

Run of record
-------------

In ``signoff_rebuild_5`` (commit 0fd04b8, the first build with the inverted delay cell; cut off with its machine before its sign-off ended, its own checks had run) both corners passed, the slow clk_rd clock pins' low phase at 4.110 ns. In ``signoff_rebuild_6`` (commit c6ee5c0), whose clock-tree stage logged ``clk_rd: clk_rd_delay_013204 (sg13g2_dlygate4sd3_1) runs on the inverted clock``, ``make occ-timed-sim`` in its own checks gave::

    FIGURE slow clk_core OCC output: capture high min 4.250 ns, capture low min 4.224 ns, any window high min 4.250 ns, low min 4.224 ns, limit 4.1095 ns
    FIGURE slow clk_core clock pins: capture high min 4.276 ns, capture low min 4.164 ns, any window high min 4.276 ns, low min 4.164 ns, limit 4.1095 ns
    FIGURE slow clk_rd OCC output: capture high min 4.174 ns, capture low min 4.159 ns, any window high min 4.174 ns, low min 4.159 ns, limit 4.0415 ns
    FIGURE slow clk_rd clock pins: capture high min 4.192 ns, capture low min 4.105 ns, any window high min 4.192 ns, low min 4.105 ns, limit 4.0415 ns
    OCC TIMED PASS: slow, 480 sequences, 1152 captures at 94 clock pins and 2 OCC outputs, 48 phases per clock, 4992 select moves, 0 violations
    FIGURE fast clk_core clock pins: capture high min 4.254 ns, capture low min 4.203 ns, any window high min 4.254 ns, low min 4.203 ns, limit 4.1095 ns
    FIGURE fast clk_rd clock pins: capture high min 4.188 ns, capture low min 4.133 ns, any window high min 4.188 ns, low min 4.133 ns, limit 4.0415 ns
    OCC TIMED PASS: fast, 480 sequences, 1152 captures at 94 clock pins and 2 OCC outputs, 48 phases per clock, 4992 select moves, 0 violations

The slow clk_rd pins' low phase went from 4.036 ns (release 1.0) to 4.105 ns, 64 ps above the limit, and every count was right at both corners (no window off two pulses or none, capture pulses 8.474 and 8.333 ns apart, no select move while the mux inputs differed). The zero-delay netlist simulation passed on the same database (``OCC NETLIST PASS: 480 sequences, 1152 captures at 94 clock pins``).

The check was seen to fail on three bad inputs: an SDF entry of an unknown form (``tests/cases/occ_sdf_unknown_form.sdf``, ``OCC SDF FAIL ... a delay entry is not a form this script knows``), a clk_core period shortened to 8.0 ns (fast corner, low phase 3.966 ns), and the fast SDF with the fall delay of ``u_occ_core``'s mux raised by 0.5 ns (9,576 violations).

Limits of the simulation: Icarus reads no INTERCONNECT, so the 490 wire delays (492 on ``signoff_rebuild_6``'s database) become delayed wires in the simulation netlist; the slow run takes the max and the fast run the min of each triple; conditional delays that differ are merged only where the bench guards the case (the OCC mux select) or set to the corner's extreme on the paths into the OCC flops; pulses shorter than a cell's own delay are absorbed in that cell.

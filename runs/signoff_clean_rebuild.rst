Clean rebuild and sign-off at dcfe468
=====================================

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit dcfe468, with ``build/`` empty and an empty HOME: 4 threads to detailed placement, 8 after. It ran end to end in 6,542 s (1 h 49 min), of which 49 minutes were the DRC decks. The tool's last lines::

    figures: bench_row_cycles=1029 bench_band_cycles=1096 bench_band_latency_cycles=2410 synth_cells=40014 die_area_um2=3.5358e+06 core_area_um2=3.4494e+06 cell_area_um2=6.7441e+05 wire_length_um=2.1621e+06 power_mw=20.459 period_ns=8.474 setup_slack_ns=0.2969 hold_slack_ns=0.006982 timed_endpoints=50848 exceptions=43 excepted_endpoints=22584 max_delays_ns=8
    SIGNOFF FAIL pdaf_top (not signed off): 25 passed; failed: slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Stage times (``/usr/bin/time`` in each stage's log): synthesis 42 s, global placement 140 s, clock trees 168 s, shift-mode hold 113 s, global route 1,208 s, detailed route 1,298 s, finish 71 s.

Flow figures (slow corner, func, the flow's own estimates):

- clock-tree stage, repaired: setup +0.286 ns, hold +0.099 ns, 507 hold buffers for the registers after the per-pin SRAM delay cells;
- shift-mode stage: hold -1.053 ns before, +0.100 ns after, 58 buffers;
- global route: -0.361 / -0.314 ns before repair, +0.165 / -0.011 ns after, no overflow; the gate passed;
- detailed route: 0 violations; finish (extracted): setup +0.314 ns, hold -0.013 ns, standard-cell area 674,405 um2, 52.4% of the core with the macros.

Sign-off, check by check
------------------------

Pass: design, size, structure, placement, equiv, bench, crossings, grid, antenna, parasitics, corners, coverage, gatesim (22 of 22), constrained, macros, sdc, exceptions, power (20.46 mW), routing, mutants, rtl, ir, lvs, drc, goals. Setup slack +0.297 ns and hold slack +0.007 ns over every mode and corner.

Fail:

- slack, clocks, electrical and record each failed first on rows of ``signoff/pending`` under which nothing failed any more: setup in func and capture, hold and output hold in shift, the clock tree, scan-port skew, macro-pin slew, clock-port fanout, port buffers and the record. The fixes of dcfe468 closed all of them.
- clocks: ``slew/*/typ_1p20V_25C: 155.14 ps (at most 150), u_rst_reg.stage1$_DFF_P_/CLK; 2 of 5562 pins over``. The leaf buffer ``clk_leaf_1_817`` (sg13g2_buf_8, 0.205 pF) drove six register-port flops near the east edge at x = 2,228 to 2,277 um and the reset synchroniser's two flops at x = 1,073 um: an even split of clk_reg's registers by count had put them in one group of eight.
- electrical: ``capacitance/func/slow_1p08V_125C: 5 pins over; worst place6340/X 366.8 fF (at most 300), u_regs.refused$_DFFE_PN0P_/Q 343.9 fF``. place6340 (sg13g2_buf_1) at x = 971 um drives the output buffer of a register read-data port at x = 2,270 um, and ``u_regs.refused`` drives the scan input of ``u_regs.addr_q[4]`` at x = 2,219 um; the other three are the same kind of port net. Global route's repair had seen 2 capacitance violations with a 20% margin and fixed those; these read lower there than once routed.

The project's own checks on the same database (``make signoff`` runs them all): OCC and four-state reset simulations pass, chain shift passes on 8 chains, the floorplan check passes (run on ``7_detail_place.odb`` by that commit's Makefile; on ``6_final.odb`` afterwards: 52.4%), and the clock report passes::

    clk_core func     clk_core    5038     2.242     2.393     2.643   0.401  pass
    clk_rd   func     clk_rd       280     2.303     2.370     2.418   0.115  pass
    clk_reg  func     clk_reg      232     2.113     2.146     2.388   0.274  pass

``make reset-clear``, written after this run, on its database: judged worst slack +1.180 ns at ``u_gain.u_macro/A_WEN`` (clk_core), +4.319 ns (clk_rd), +2.879 ns (clk_reg); pass. The reported (unjudged) clk_core paths to the accumulators' A_DIN reach -2.242 ns. The script was seen to fail on bad inputs: with ``PDAF_RESET_MARGIN=2.0`` it printed ``clk_core u_rst_core ... FAIL slack under 2.000`` and exited 1 (on the first pass's database), and with a database path that does not exist it printed ``reset clear timing: FAIL`` and exited 2.

Fixes taken into the next commit (264bff5)
------------------------------------------

- clk_rd's and clk_reg's level-1 register groups are halved until each spans at most 400 um. On this placement the clock-tree stage then read clk_reg at 2.298 to 2.551 ns (skew 0.253) instead of 2.398 to 2.834 (0.436), and clk_core unchanged (2.707 to 3.114 ns); applied to clk_core as well it raised clk_core's estimated maximum by 16 ps, and the routed clk_core has 57 ps to the 2.7 ns limit, so clk_core keeps its groups.
- Global route repairs capacitance with a 40% margin instead of 20%.
- The stale pending rows go; ``make signoff`` runs the floorplan check on the final database and ``make reset-clear`` among the own checks.

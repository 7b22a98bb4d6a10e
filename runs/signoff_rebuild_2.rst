Clean rebuild and sign-off at 264bff5 (run of record)
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 264bff5, with ``build/`` empty and an empty HOME: 4 threads to detailed placement, 8 after. It ran end to end in 5,992 s, of which 44 minutes were the DRC decks. The tool's last lines::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_row_cycles=1029 bench_band_cycles=1096 bench_band_latency_cycles=2410 synth_cells=40014 die_area_um2=3.5358e+06 core_area_um2=3.4494e+06 cell_area_um2=6.7694e+05 wire_length_um=2.1669e+06 power_mw=20.489 period_ns=8.474 setup_slack_ns=-0.03398 hold_slack_ns=-0.013442 timed_endpoints=50848 exceptions=43 excepted_endpoints=22584 max_delays_ns=8
    SIGNOFF FAIL pdaf_top (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Stage times: synthesis 30 s, global placement 111 s, clock trees 181 s, shift-mode hold 118 s, global route 1,142 s, detailed route 1,148 s, finish 73 s. Placement and the clock-tree stage's func repair came out as in ``signoff_clean_rebuild`` (setup +0.288 ns, hold +0.099 ns), since only clk_rd's and clk_reg's leaf groups changed before global route.

Flow figures (slow corner, func, the flow's own estimates):

- shift-mode stage: hold -1.145 ns before, +0.100 ns after, 71 buffers;
- global route: -0.445 / -0.321 ns before repair; repair_design found 32 slew and 20 capacitance violations with the 40% margin (20% had found 2) and inserted 47 buffers; after repair: setup -0.019 ns, hold -0.022 ns, no overflow; the gate passed;
- detailed route: 0 violations; finish (extracted): setup -0.013 ns, hold -0.048 ns, standard-cell area 676,938 um2.

Sign-off
--------

Pass: design, size, structure, antenna, placement, equiv, bench, crossings, grid, parasitics, corners, coverage, clocks (27 of 27: the clock slew at the typical corner now passes), constrained, sdc, exceptions, gatesim (22 of 22), macros, power (20.49 mW), mutants, routing, rtl, ir (0.05% on each rail), lvs, drc (2,649 s; density not checked, macros as black boxes), goals.

Fail, each now a row of ``signoff/pending``::

    fail setup/func/slow_1p08V_125C: -0.033978 ns (at least 0), u_accumulate.add_a$_DFFE_PN0P_/Q to u_acc_l_b.u_macro/A_DIN[23]; 1 of 11539 endpoints miss, by 0.03398 ns in all
    fail setup/capture/slow_1p08V_125C: -0.03398 ns (at least 0), the same path
    fail hold/func/fast_1p32V_m40C: -0.013419 ns (at least 0), u_accumulate.held_left[29]$_DFFE_PN0P_/Q to u_acc_l_a.u_macro/A_DIN[38]; 1 of 11472 endpoints miss
    fail hold/shift/fast_1p32V_m40C and hold/capture/fast_1p32V_m40C: the same path, -0.013442 and -0.013418 ns
    fail capacitance/{func,shift,capture}/slow_1p08V_125C: 1 pins over; worst place6327/X 307 fF (at most 300)

place6327 is a sg13g2_buf_1 at x = 993 um driving a register-port output buffer at x = 2,281 um. With the rows in ``signoff/pending``, ``signoff run --only slack,electrical --out build/signoff-pend`` on the same database reads ``OPEN slack`` and ``OPEN electrical``.

Diagnosis: with the 40% capacitance margin at global route one long net is over 300 fF instead of five, and the clock slew on clk_reg passes; but the extra buffers moved the accumulator's write-data paths: global route read -0.019 ns where the previous rebuild read +0.165 ns, and routing left one path at -0.034 ns. The one hold miss is a macro input whose own delay cell was sized on global-route parasitics with 0.1 ns of margin. All three want an ECO on the routed database; the flow's ECO stage is still out of the chain (it met setup in the first pass but left the clock trunk's first net partly unrouted).

Own checks in the same run, all pass::

    clk_core func     clk_core    5038     2.194     2.387     2.641   0.447  pass
    clk_rd   func     clk_rd       280     2.314     2.394     2.420   0.106  pass
    clk_reg  func     clk_reg      232     1.977     2.011     2.116   0.139  pass
    clk_core u_rst_core    10016     11      1.391     -2.274  pass
    clk_rd   u_rst_rd        613      8      4.405     -0.434  pass
    clk_reg  u_rst_reg       428      5      2.634      1.803  pass
    utilisation 52.4% (cells 676938 um2, macros 1131532 um2, core 3449430 um2, target 52%, bound 60%)
    FLOORPLAN CHECK PASSED on 6_final.odb

OCC simulation (1,152 captures per OCC output, no violation), four-state reset simulation, and the chain shift on all eight chains pass as well. The layout picture is ``route_clean_rebuild.png``.

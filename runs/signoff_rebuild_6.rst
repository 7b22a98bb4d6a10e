Clean rebuild and sign-off at c6ee5c0 (run of record, release 1.1)
====================================================================

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit c6ee5c0, with the lock folder beside the clone (so that sign-off's lock check ran), with ``build/`` empty (a link to a new cache folder), 4 threads to detailed placement and 8 after, on a new machine with nothing else of the project built. It built the design from RTL to GDS with the spares, the per-mode ECO and the release 1.1 SDC, wrote the hand-off views, ran every own check and then the whole ``signoff run``, in 102 minutes (6,131 s). The tool's last lines::

    PASS  lock         2 of 2 items passed, 0 s
    ...
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 107 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_row_cycles=1029 bench_band_cycles=1096 bench_band_latency_cycles=2410 synth_cells=39639 die_area_um2=3.5358e+06 core_area_um2=3.4494e+06 cell_area_um2=6.8997e+05 wire_length_um=2.1794e+06 power_mw=20.533 period_ns=8.474 setup_slack_ns=0.3076 hold_slack_ns=0.055819 timed_endpoints=50893 exceptions=43 excepted_endpoints=22606 max_delays_ns=8
    SIGNOFF PASS pdaf_top: 30 passed; not applicable: frozen, rebuilt, levels, record
    own checks exit 0, signoff run exit 0

Stage times (flow logs): synthesis 20 s, global placement 68 s, spares 21 s, resize 31 s, detailed placement 41 s, clock trees 108 s, shift-mode hold 62 s, global route 663 s (no overflow; setup +0.297 ns, hold +0.090 ns after repair, flow's estimate), detailed route 816 s (0 violations), ECO 12 s of extraction and 305, 282 and 307 s for the shift, capture and func sessions, finish 47 s.

The run that came before it, ``signoff_rebuild_5`` (commit 0fd04b8 with the same flow apart from the spares' reach and the two check fixes), was cut off with its machine while its sign-off ran; its own checks had failed the spares reach (497 um), the chain simulation and the floorplan check on the spare flops (runs/spares.rst), which c6ee5c0 and aae391d fixed.

Sign-off
--------

Passed: lock (2 of 2: the locked limits file unchanged and included), design, size (30,596 cells, buffers and ties aside, against 62,000 planned), structure, equiv, placement, bench (17 of 17), antenna, grid, crossings, parasitics, electrical (28 of 28), corners, slack (57 of 57), coverage, constrained, clocks (27 of 27), sdc, exceptions, macros, power, routing, gatesim (22 of 22), mutants (30 of 30 and 19 of 20 caught; survivor 107, doc/design_review.rst), rtl, ir, lvs (12 of 12), drc, goals (5 of 5), faults (5 of 5). Not applicable: frozen, rebuilt, levels; record wrote ``runs/signoff.csv``.

Worst slack, sign-off's own extraction (``build/signoff/report.json``):

=======  ==================================  ==================================  ===============================================================
mode     setup, slow (ns)                    hold, slow and typical (ns)         hold, fast (ns)
=======  ==================================  ==================================  ===============================================================
func     +0.308 (``crv_ready`` to            +0.170 and +0.118                   +0.071 (``u_correlate.corr_rd_addr_r[4]`` to ``u_acc_r_b``
         ``u_stream.crv_data[23]``)                                              A_ADDR[4])
capture  +0.308, the same path               +0.170 and +0.118                   +0.071, the same path
shift    +3.436                              +0.170 and +0.104                   +0.056 (``test_si[5]`` to
                                                                                 ``u_correlate.g_lane[11].u_lane.low[4]`` SCD)
=======  ==================================  ==================================  ===============================================================

Every mode's hold is above the flow's 0.05 ns margin at every corner. Ports: output setup at least +1.708 ns (``crv_data[18]``, slow), output hold at least +0.226 ns (``test_so[4]``, shift, fast) and +0.364 ns in func and capture (``test_so[7]`` in capture, ``reg_rdata[7]`` at +0.424 ns in func), all against the outside trees' figures (runs/port_budgets.rst). Port skew at most 0.123 ns against 0.5 (clk_core, clk_rd) and 0.6 (clk_reg); scan_clk 0.294 ns against 1.2 in shift. Clock slew at most 68.8 ps against 150.

Electrical: no pin over a limit; the worst slew 0.472 ns at ``u_acc_l_a`` A_DIN[47] against 0.595 (slow), the worst capacitance 37.3 fF against 64, the worst fanout 8 of 8 (``clk_leaf_2_831``). Power on the workload run 20.53 mW (typical corner, 100% of 134,312 pins annotated). Static drop 0.073% on VSS and 0.050% on VDD. DRC ran the deck's 862 KLayout rules with no marker (density not checked); LVS compared 161,549 instances, 41,385 nets and 192 ports with no fault, the SRAMs as black boxes.

Own checks
----------

All pass (``build/own-checks.status``: own checks exit 0)::

    OCC PASS: 480 sequences, 1152 captures on each of 4 OCC outputs, 48 phases per clock, 0 violations
    OCC NETLIST PASS: 480 sequences, 1152 captures at 94 clock pins, 48 phases per clock, 0 violations
    OCC TIMED PASS: slow and fast
    RESET PASS: 29462 edge samples over 20000 clk_core cycles after a 320 ns reset, control outputs never X or Z
    utilisation 52.8% (cells 689975 um2, macros 1131532 um2, core 3449430 um2, target 52%, bound 60%)
    52 spare scan flops off the chains, scan enable tied low
    FLOORPLAN CHECK PASSED on 6_final.odb
    spares: 780 cells in 52 groups, 2.05% of 38029 logic cells
    spares: farthest logic cell at (1848, 1336) um, 241 um from a group (Manhattan), limit 250
    SPARES CHECK PASSED
    clk_core func     clk_core    5040     2.126     2.224     2.322   0.196  pass
    clk_rd   func     clk_rd       280     2.390     2.469     2.503   0.113  pass
    clk_reg  func     clk_reg      232     2.186     2.249     2.385   0.199  pass
    clk_core capture  clk_core    5040     2.126     2.224     2.321   0.196  pass
    clk_rd   capture  clk_rd       280     2.386     2.464     2.499   0.113  pass
    clk_reg  capture  scan_clk     232     2.115     2.178     2.314   0.199  pass
    clock report: pass
    macro enables               0.190      0.736  u_acc_l_a.u_macro/A_REN, u_acc_l_b.u_macro/A_WEN
    macro addresses             0.794      0.692  u_gain.u_macro/A_ADDR[5], u_rowbuf_l.u_macro/A_ADDR[2]
    unreset flops               4.010      0.358  u_snap_rd.u_sync_req.stage1$_DFF_P_/D, u_rst_core.stage1$_DFF_P_/SCD
    reset clear timing: pass
    CHAINS PASS 8 chains, 1095 shift cycles
    pass  arcs                          96 of 96 compared, worst 0.15% (capture_typ output min reg_ack rise (scan_clk)), tolerance 2.0% of the block's value or of 0.100 ns
    views check: pass

The clock report ran on the final database, after the ECO, on the flow's extraction scaled to the slow corner's RC with 5% OCV; clk_core's latest sink is 0.378 ns inside the 2.7 ns limit and clk_rd's 0.197 ns. The chains are 838, 839, 839, 838, 839 and 839 flops on clk_core, 278 on clk_rd and 232 on clk_reg, as in release 1.0. ``make port-slack`` (the last own check) reported every port group positive (runs/port_budgets.rst). The OCC timed simulation's figures are in runs/occ_timed.rst.

Release run
-----------

``signoff run signoff/pdaf_top.toml --release --out build/signoff-release`` on the same build, after the run above, with ``signoff/pending`` empty (13 minutes), then ``make views``, which found the views of the run above up to date::

    PASS  lock         2 of 2 items passed, 0 s
    ...
    PASS  drc          3 of 3 items passed, 698 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 87 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_row_cycles=1029 bench_band_cycles=1096 bench_band_latency_cycles=2410 synth_cells=39639 die_area_um2=3.5358e+06 core_area_um2=3.4494e+06 cell_area_um2=6.8997e+05 wire_length_um=2.1794e+06 power_mw=20.533 period_ns=8.474 setup_slack_ns=0.3076 hold_slack_ns=0.055819 timed_endpoints=50893 exceptions=43 excepted_endpoints=22606 max_delays_ns=8
    SIGNOFF PASS pdaf_top: 31 passed; not applicable: frozen, rebuilt, levels

Its record check compared every figure with the ``runs/signoff.csv`` that the run above had written, and passed. Its DRC ran 590 KLayout rules with no marker, against the 862 of the run above, which also found none; neither checked density. The views that ``make views`` wrote in the run above come from this build; ``build/flow/views/manifest.txt`` names commit c6ee5c0 and the database's digest.

Against release 1.0
-------------------

Setup fell from +0.399 to +0.308 ns (the port budgets made ``crv_ready`` the worst path), hold rose from +0.039 to +0.056 ns (shift, fast), cell area rose from 676,842 to 689,975 um2 (the 780 spare cells among it; the rest of the difference was not broken down), wire length from 2,159,410 to 2,179,390 um and power from 20.52 to 20.53 mW. The bench figures, the synthesis cell count and the die are unchanged.

Clean rebuild and sign-off of releases 1.1 and 1.2 (run of record)
===================================================================

A fresh clone of commit 8d529a8, with the lock folder beside it and ``build/`` empty (a link to a new cache folder), on the machine of signoff_rebuild_6, 4 threads to detailed placement and 8 after. The run went in two parts on the one build:

1. ``make model-test bench finish views`` at 8d529a8 (49 minutes): release 1.1's database from RTL to GDS and its views. Its DEF is byte for byte the DEF of signoff_rebuild_6.
2. The checkout then moved to 35902db, which changes no file that a stage reads (the change's sign-off configuration, its fault patch, ``signoff/pending`` and documents), and ran ``make signoff SIGNOFF_FLAGS=--record`` (45 minutes). No stage of release 1.1 was redone. It built release 1.2 (patched copy, synthesis 24 s, comparison, change stage 207 s, finish 51 s, views), ran every own check on both databases, and the two sign-off runs side by side.

Its last lines::

    SIGNOFF PASS pdaf_top: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF OPEN pdaf_top_saturate (not signed off): 29 passed; open: frozen, goals; not applicable: rebuilt, levels, record
    own checks exit 0, signoff run exit 0; change own checks exit 0, change signoff run exit 0

Both runs wrote their rows of ``runs/signoff.csv``: release 1.1's 16 rows came out equal to signoff_rebuild_6's, and release 1.2's configuration added 16 of its own (commit 8a83478). Release 1.1's views were written at 8d529a8 and release 1.2's at 35902db, as each ``manifest.txt`` says. Make printed a warning that ``flow/change.mk`` overrides ``backend.mk``'s recipe for ``build/saturate/flow/6_final.odb`` inside the sub-make of the views; the sub-make builds no database, so nothing ran from either recipe there.

Release 1.1 (``signoff/pdaf_top.toml``)
---------------------------------------

Every figure equals signoff_rebuild_6's: setup +0.3076 ns, hold +0.055819 ns (shift, fast), 39,639 synthesis cells, 30,596 logic cells, power 20.533 mW, DRC clean, LVS clean, faults 5 of 5, mutants 30 of 30 and 19 of 20 (runs/signoff_rebuild_6.rst has the rest).

Release 1.2 (``signoff/pdaf_top_saturate.toml``)
------------------------------------------------

Passed (29): lock, design, size (30,752 cells against 62,000 planned), structure, equiv (against the patched synthesis), rtl (against the patched RTL), placement, bench (18 of 18, with ``+test=saturate``), antenna, grid, crossings, parasitics, electrical (28 of 28), corners, slack (57 of 57), coverage (100% lines, 99.76% branches), constrained, clocks (27 of 27), sdc, exceptions, macros, power, routing, gatesim (24 of 24: every run, the saturate run among them, on the patched synthesis and on the final netlist), mutants (30 of 30 and 19 of 20; survivor 107, doc/design_review.rst), ir, lvs (12 of 12), drc, faults (1 of 1). Open, as ``signoff/pending`` says: ``frozen`` (5 of 6; base_layers lists 24 differences, the seven fill cells given up, the seven new cells and ten new fill cells) and ``goals`` (9 of 10; cells_added 7 against 0). Not applicable: rebuilt (no committed view is compared), levels (no hardened block), record (rows written).

Frozen figures: cells_added 7, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 32. Ports, pins, outline, clock tree and placement are unchanged.

Worst slack, sign-off's own extraction (``build/signoff-saturate/report.json``):

=======  ==================================  ============================  ===============================================================
mode     setup, slow (ns)                    hold, slow and typical (ns)   hold, fast (ns)
=======  ==================================  ============================  ===============================================================
func     +0.308 (``crv_ready`` to            +0.170 and +0.118             +0.071 (``u_correlate.corr_rd_addr_r[4]`` to ``u_acc_r_b``
         ``u_stream.crv_data[23]``)                                        A_ADDR[4])
capture  +0.308, the same path               +0.170 and +0.118             +0.071, the same path
shift    +3.436                              +0.170 and +0.104             +0.056 (``test_si[5]`` to
                                                                           ``u_correlate.g_lane[11].u_lane.low[4]`` SCD)
=======  ==================================  ============================  ===============================================================

These are release 1.1's worst paths; no changed path comes near them (runs/release_1_2_change.rst gives the changed paths before and after). Electrical: no pin over a limit, worst slew 0.472 ns against 0.595. Power 20.53 mW. Static drop 0.073% on VSS and 0.050% on VDD. DRC ran 862 rules with no marker (density not checked). LVS compared 161,559 instances, 41,392 nets and 192 ports with no fault. Utilisation 52.8% (690,044 um2 of cells).

Own checks
----------

Every own check passed on both databases (``build/own-checks.status``: own checks exit 0, change own checks exit 0). On release 1.2's database::

    OCC NETLIST PASS: 480 sequences, 1152 captures at 94 clock pins, 48 phases per clock, 0 violations
    OCC TIMED PASS: slow and fast
    FLOORPLAN CHECK PASSED on 6_final.odb
    g13_compensator: spare_g13_compensator_3 (sg13g2_nand2_2) used, Y on eco_sat_g1_0
    g13_compensator: spare_g13_compensator_5 (sg13g2_and2_2) used, X on eco_sat_g1_1
    total                37078 100.0%      52     780       27     2   570
    SPARES CHECK PASSED
    clk_core func     clk_core    5040     2.126     2.224     2.322   0.196  pass
    clk_rd   func     clk_rd       280     2.390     2.468     2.503   0.113  pass
    clk_reg  func     clk_reg      232     2.186     2.249     2.385   0.199  pass
    macro enables               0.196      0.736  u_acc_l_a.u_macro/A_REN, u_acc_l_b.u_macro/A_WEN
    macro addresses             0.775      0.692  u_gain.u_macro/A_ADDR[5], u_rowbuf_l.u_macro/A_ADDR[2]
    reset clear timing: pass
    CHAINS PASS 8 chains, 1095 shift cycles
    views check: pass
    RESET PASS: 29462 edge samples over 20000 clk_core cycles after a 320 ns reset, control outputs never X or Z

The four-state reset simulation ran on the RTL with the patched input unit. The port slack table equals release 1.1's figure for figure. The clock report and the reset clear arcs moved by a few ps at most, from the flow's extraction of the rerouted nets beside them.

Release runs
------------

``signoff run --release`` on the same build, after the run above, at commit 8a83478 (which adds the run's ``runs/signoff.csv``), both configurations side by side (22 minutes)::

    PASS  drc          3 of 3 items passed, 805 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pdaf_top: 31 passed; not applicable: frozen, rebuilt, levels

    FAIL  frozen       5 of 6 items passed, 218 s
            fail base_layers: 24 changes: FILLER_183_1509 (sg13g2_fill_8 gone from 734.4 703.08 MX), ...
    FAIL  goals        9 of 10 items passed, 0 s
            fail cells_added: 7 (at most 0) [open: seven new cells for the ROWS_DISCARDED change, ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL pdaf_top_saturate (not signed off): 30 passed; failed: frozen, goals; not applicable: rebuilt, levels

The release bars allow nothing open, so release 1.2's two pending rows fail there; every other check, the lock and record checks among them, passed. ``make views eco-views`` then found release 1.1's views up to date and wrote release 1.2's again, because the variant's views had no content hash until commit b5d9c61; at b5d9c61 a second ``make views eco-views`` found both sets up to date.

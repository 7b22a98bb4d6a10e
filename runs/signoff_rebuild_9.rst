Clean rebuild and sign-off of release 2.0 (run of record)
==========================================================

A fresh clone of commit d02716b, with the lock folder beside it and ``build/`` empty (a link to a new cache folder), 4 threads to detailed placement and 8 after. One command ran, ``make signoff SIGNOFF_FLAGS=--record``, from 15:19 to 17:37 (138 minutes, with other runs on the machine). It built release 2.0 from RTL to GDS and its views, ran the sign-off run beside the own checks, and then the own checks that read sign-off's extraction. The sign-off run's last line::

    SIGNOFF PASS pdaf_top: 30 passed; not applicable: frozen, rebuilt, levels, record

Passed (30): lock, design, bench (18 of 18), coverage (100% lines, 99.78% branches), mutants (27 of 30 and 19 of 20 control; survivors in doc/weaknesses.rst), gatesim (24 of 24), size (30,761 cells against 62,000 planned), equiv (6 of 6), rtl, structure, crossings (13 of 13), placement, macros, grid, routing (6 of 6, no router violation), antenna, power (14.10 mW), ir (0.062%), drc (3 of 3, no marker, density not checked), lvs (12 of 12), corners, parasitics, slack (57 of 57), clocks (27 of 27, clock-pin slew 141 ps at typical), electrical (28 of 28), sdc, constrained, exceptions, goals (6 of 6, ``power_mw`` among them), faults (7 of 7). Not applicable: frozen (no frozen table), rebuilt (no committed view is compared), levels (no hardened block), record (rows written to ``runs/signoff.csv``).

Worst slack, sign-off's own extraction:

=======  ================  ================  ===================  ================
mode     setup, slow (ns)  hold, slow (ns)   hold, typical (ns)   hold, fast (ns)
=======  ================  ================  ===================  ================
func     +0.378            +0.304            +0.180               +0.084
capture  +0.378            +0.304            +0.180               +0.084
shift    +3.810            +0.300            +0.176               +0.084
=======  ================  ================  ===================  ================

Hold at the fast corner is 0.034 ns above the flow's 0.05 ns margin in every mode, against 6 ps in release 1.1's shift mode.

Own checks
----------

``build/own-checks.status``: own checks exit 1, signoff run exit 0, so ``make signoff`` failed (exit 2).

=========================  ======  =====================================================================================================
check                      result  figures
=========================  ======  =====================================================================================================
OCC simulation, RTL        pass    480 sequences, 1,152 captures on each of 4 OCC outputs, 0 violations
OCC simulation, netlist    pass    480 sequences, 1,152 captures at 67 clock pins, 0 violations
OCC timed, slow and fast   pass    480 sequences each, 67 clock pins and 2 OCC outputs, sign-off's SPEF
four-state reset           pass    29,462 edge samples over 20,000 clk_core cycles, no X or Z on control outputs
floorplan                  pass    utilisation 52.6% (682,340 um2 of cells, 1,131,532 um2 of macros)
spares                     FAIL    870 cells in 58 groups, 2.27% of 38,271 logic cells; a logic cell at (2,284, 1,314) um is 258 um from a group
scan chains                pass    8 chains (6 x 838/839 clk_core, 278 clk_rd, 232 clk_reg), 1,095 shift cycles
views                      pass    96 of 96 arcs within 0.19%
port slack                 pass    every port group positive at every corner
clock report               pass    clk_core 2.177 to 2.452 ns, clk_rd 2.400 to 2.553 ns, clk_reg 2.166 to 2.363 ns; skew 0.273, 0.149, 0.177 ns
reset clear arcs           FAIL    macro enables -1.242 ns setup at the slow corner (u_acc_l_a A_REN; u_acc_r_a A_REN -0.503, A_MEN -0.420), +0.593 ns hold
=========================  ======  =====================================================================================================

The clock report, the reset clear arcs and the OCC timed simulation read sign-off's SPEF of this run. The reset clear arcs passed on release 1.1's database with the same script and sign-off's extraction (+0.186 ns on the enables), and the new miss runs from the synchroniser through its test-mode mux and four buf_1 repair buffers (edges of 0.3 to 0.4 ns) to the clear of ``u_accumulate.corr_bank``, and on through an ``sg13g2_o21ai_1`` driving 97 fF (a 1.48 ns edge) to the enables, 11.647 ns against 10.405 ns required. The flow's repairs never see it, since the timer leaves clear arcs out. The spares miss comes from the stage's new placement of the groups added for reach (runs/power_recovery.rst has the trials).

Release run
-----------

A ``signoff run --release`` on the same build started while the record's sign-off run was still checking DRC, with the checkout at d02716b, and passed 30 checks and failed only ``record``, since it read the older ``runs/signoff.csv`` (power 20.533 recorded against 14.1). A second release run, with the checkout at 776bcfa, which holds the run's ``runs/signoff.csv``, started at 17:29 and ended at 17:45 with **SIGNOFF PASS**, 31 checks passed, the record check among them.

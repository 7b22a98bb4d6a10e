Clean rebuild and sign-off of release 2.0 (run of record)
==========================================================

A fresh clone of commit 2e59712, with the lock folder beside it and ``build/`` empty (a link to a new cache folder), 4 threads to detailed placement and 8 after. One command ran, ``make signoff SIGNOFF_FLAGS=--record``, from 19:36 to 21:26 (110 minutes, with a trial ECO session and a CI run on the machine beside it). It built release 2.0 from RTL to GDS and its views, ran the sign-off run beside the own checks, and then the own checks that read sign-off's extraction; it exited 0. The sign-off run's last line::

    SIGNOFF PASS pdaf_top: 30 passed; not applicable: frozen, rebuilt, levels, record

Passed (30): lock, design, bench (18 of 18), coverage (100% lines, 99.78% branches), mutants (27 of 30 and 19 of 20 control; survivors in doc/weaknesses.rst), gatesim (24 of 24), size (30,761 cells against 62,000 planned), equiv (6 of 6), rtl, structure, crossings (13 of 13), placement, macros, grid, routing (6 of 6), antenna, power (14.125 mW), ir (0.062%), drc (3 of 3, no marker, density not checked), lvs (12 of 12), corners, parasitics, slack (57 of 57), clocks (27 of 27, clock-pin slew 146 ps at typical), electrical (28 of 28), sdc, constrained, exceptions, goals (6 of 6, ``power_mw`` among them), faults (7 of 7). Not applicable: frozen (no frozen table), rebuilt (no committed view is compared), levels (no hardened block), record (rows written to ``runs/signoff.csv``).

Worst slack, sign-off's own extraction (``report.json``):

=======  ================  ================  ===================  ================
mode     setup, slow (ns)  hold, slow (ns)   hold, typical (ns)   hold, fast (ns)
=======  ================  ================  ===================  ================
func     +0.458            +0.314            +0.195               +0.109
capture  +0.458            +0.314            +0.195               +0.109
shift    +3.257            +0.230            +0.143               +0.087
=======  ================  ================  ===================  ================

Hold at the fast corner is 0.037 ns above the flow's 0.05 ns margin in shift (``u_regs.gain_word[18]`` to the gain table's A_DIN[18]) and 0.059 ns above it in func and capture.

Own checks
----------

``build/own-checks.status``: own checks exit 0, signoff run exit 0.

=========================  ======  =====================================================================================================
check                      result  figures
=========================  ======  =====================================================================================================
OCC simulation, RTL        pass    480 sequences, 1,152 captures on each of 4 OCC outputs, 0 violations
OCC simulation, netlist    pass    480 sequences, 1,152 captures at 67 clock pins, 0 violations
OCC timed, slow and fast   pass    480 sequences each, 67 clock pins and 2 OCC outputs, 4,992 select moves, sign-off's SPEF
four-state reset           pass    29,462 edge samples over 20,000 clk_core cycles, no X or Z on control outputs
floorplan                  pass    utilisation 52.6% (682,819 um2 of cells, 1,131,532 um2 of macros)
spares                     pass    915 cells in 61 groups, 2.39% of 38,255 logic cells; farthest logic cell (1,156, 13) um, 233 um from a group
scan chains                pass    8 chains (6 x 838/839 clk_core, 278 clk_rd, 232 clk_reg), 1,095 shift cycles; 61 spare flops off the chains
views                      pass    96 of 96 arcs within 0.18%
port slack                 pass    every port group positive at every corner
clock report               pass    clk_core 2.117 to 2.330 ns, clk_rd 2.398 to 2.551 ns, clk_reg 2.218 to 2.446 ns; skew 0.211, 0.148, 0.210 ns
reset clear arcs           pass    macro enables +0.440 ns setup slow (u_acc_l_a A_REN), +0.617 ns hold fast; addresses +1.457 / +0.807 ns
=========================  ======  =====================================================================================================

Insertion and skew of the gated trees by domain and mode (``make clock-report`` on sign-off's slow SPEF, 5% OCV; every sink of each domain, the gates' branches among them; limits 2.7 ns on clk_core and clk_rd and 0.6 ns of skew)::

    domain   mode     clock      sinks  min (ns) mean (ns)  max (ns)    skew  verdict
    clk_core func     clk_core    5040     2.119     2.205     2.330   0.211  pass
    clk_rd   func     clk_rd       280     2.403     2.451     2.551   0.148  pass
    clk_reg  func     clk_reg      232     2.218     2.272     2.428   0.210  pass
    clk_core capture  clk_core    5040     2.117     2.203     2.329   0.211  pass
    clk_rd   capture  clk_rd       280     2.398     2.447     2.547   0.148  pass
    clk_reg  capture  scan_clk     232     2.236     2.291     2.446   0.210  pass

The latest clk_core pin, ``u_correlate.busy`` on the free-running clock, is at 2.330 ns against 2.7 ns, with the OCC and every gate inside the tree. clk_rd has no new gate, and its latest pin is at 2.551 ns (P4 of doc/design_review.rst).

The clock report, the reset clear arcs and the OCC timed simulation read sign-off's SPEF of this run. Insertion is at most 2.551 ns (clk_rd, func) against 2.7 ns, with the OCCs and every clock gate inside the trees. The reset clear arcs passed because the ECO's func session repaired them with the clear arcs timed: it found three endpoints below its 0.2 ns margin, the worst -1.287 ns at ``u_acc_l_a`` A_REN on the flow's extraction, and left none (stage log; ``runs/reset_clear_repair.rst``). The spares' farthest logic cell lies 17 um inside the 250 um reach (``runs/spares.rst``).

The ECO sessions on the flow's extraction (stage logs): shift repaired to setup +2.889 ns (slow) and hold +0.102 ns (fast), capture to +0.495 ns and +0.102 ns, and func read setup +0.473 ns and hold +0.098 ns at the fast corner after its reroute.

Release run
-----------

``runs/signoff.csv`` from this run was committed as 0a2c3ae, with no other change. ``signoff run signoff/pdaf_top.toml --release --out build/signoff-release`` on the same build, with the checkout at 0a2c3ae, ran from 21:35 to 21:49::

    SIGNOFF PASS pdaf_top: 31 passed; not applicable: frozen, rebuilt, levels

with record 18 of 18 and every other figure equal to the run of record's.

The routed picture is ``runs/route_rebuild_11.png`` (``flow/image.tcl`` with ``IMAGE_STAGE=routed`` on this run's ``6_final.odb``). The power breakdown of this run is ``runs/power_breakdown_2_0.rst``.

signoff_rebuild_13: run of record of release 3.0
================================================

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of 4a4fe3c beside the lock, with an empty build, ran from 01:30 to 03:37 and exited 0. It built the design from RTL to GDS at clk_core's 8.0 ns, wrote the hand-off views, ran the sign-off command beside the own checks and then the checks on sign-off's extraction::

    PASS  electrical   28 of 28 items passed, 177 s
    PASS  slack        57 of 57 items passed, 180 s
    PASS  drc          3 of 3 items passed, 1821 s
    PASS  faults       7 of 7 items passed, 148 s
    SIGNOFF PASS pdaf_top: 30 passed; not applicable: frozen, rebuilt, levels, record
    own checks exit 0, signoff run exit 0

``runs/signoff.csv`` from this run was committed alone as 2684a19, which changes no build input. ``signoff run signoff/pdaf_top.toml --release`` then ran on the same build with the checkout there, from 03:34 to 03:50::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pdaf_top: 31 passed; not applicable: frozen, rebuilt, levels

Sign-off figures
----------------

=====================================  ======================================  ==================================
figure                                 signoff_rebuild_13                      release 2.0 (signoff_rebuild_11)
=====================================  ======================================  ==================================
clk_core period                        8.0 ns                                  8.474 ns
setup, slow (func, capture, shift)     +0.110, +0.111, +3.746 ns               +0.458 func and capture
hold, fast                             +0.101 ns in every mode                 +0.109 func, +0.087 shift
power on the workload                  14.470 mW                               14.125 mW
clock-pin slew, typical                109.5 ps                                146 ps
IR drop                                0.058%                                  0.062%
cells (logic, placed)                  30,793 / 41,181                         30,761
cell area, utilisation                 692,007 um2, 52.9%                      682,819 um2, 52.6%
mutants, control mutants               26 of 30, 19 of 20                      27 of 30, 19 of 20
coverage (lines, branches)             100%, 99.78%                            100%, 99.78%
bench (row, band, latency cycles)      1,029, 1,096, 2,410                     the same
=====================================  ======================================  ==================================

The ECO put a ``sg13g2_buf_4`` beside three flops of ``u_regs`` with long scan links (``refused``, ``snap_core_req`` and ``state[4]``), the fix from signoff_rebuild_12, and its reset clear repair found nothing below its 0.2 ns margin. The mutants' survivors are 1, 3, 9, 31 and control 103 (doc/weaknesses.rst).

Own checks
----------

==========================  ==============================================================================================
check                       result
==========================  ==============================================================================================
clock report, func          clk_core 2.107 to 2.323 ns (skew 0.216), clk_rd 2.478 to 2.609 (0.131), clk_reg 2.099 to 2.359 (0.260)
clock report, capture       clk_core 2.106 to 2.322 ns, clk_rd 2.474 to 2.606, clk_reg on scan_clk 2.086 to 2.346
reset clear arcs            macro enables +2.523 ns setup (slow) and +0.706 ns hold (fast); addresses +2.018 / +0.813; unreset flops +3.727 / +0.185
OCC simulations             RTL and netlist pass; with delays pass at both corners, limit (8.0 - 0.24) / 2 = 3.880 ns, narrowest clk_core phase 3.930 ns
scan chains                 8 chains, 6 x 842 on clk_core, 278 on clk_rd, 232 on clk_reg, 1,098 shift cycles
floorplan                   52.9% utilisation
spares                      870 cells in 58 groups, farthest logic cell 230 um from a group
views                       96 of 96 arcs within 0.17%
port slack                  positive everywhere, worst ``crv_ready`` +0.123 ns setup (slow), +0.117 ns hold (fast)
four-state reset            pass
==========================  ==============================================================================================

Classes before and after
------------------------

``make timing-classes`` on the final database and sign-off's extraction, beside the same figures on release 2.0's block at 8.0 ns (runs/speed_grade_paths.rst):

==================================================  ==================  ==================
class (func, slow corner)                           release 2.0 at 8.0  signoff_rebuild_13
==================================================  ==================  ==================
reset clear into the macro enables                  -0.019              +2.523
multiplier select to ``low_odd``                    -0.001              +0.737
multiplier select to ``high_odd``                   +0.094              +0.618
multiplier, bins to products (worst)                +0.117              +0.471
row-buffer read into ``left_bins``                  +0.232              +0.352
stream port ``crv_ready`` to ``crv_data``           +0.267              +0.110
accumulator read ``u_acc_l_b`` to ``rdata_l_b``     not within 0.35     +0.201
accumulator read ``u_acc_l_a`` to ``rdata_l_a``     +0.321              +0.301
==================================================  ==================  ==================

The stream port is now the worst path. It was not changed, and it lost 0.157 ns to placement: its nine cell arcs are those of release 2.0. The accumulator reads stay limited by the macro clock pin arriving 0.19 to 0.23 ns after the read register's.

Not run
-------

``make views`` was part of the run, and ``make views-check`` passed. The trace comparison of the macro enables (runs/macro_enables.rst) is not part of ``make signoff``.

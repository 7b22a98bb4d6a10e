signoff_rebuild_14: run of record of release 3.1
================================================

A fresh clone of b7981a9 beside the lock, with an empty build, started ``make signoff SIGNOFF_FLAGS=--record`` at 13:21. It was stopped in the ECO stage twice, when the working build's mend_trial_2 showed what the ECO left (runs/mend_trial_2.rst), and moved first to 9ebead2 and then to 4835319, where ``make finish views`` redid the ECO stage and everything after it (14:47 to 15:47) and no earlier stage. It then moved to 826bd77, where no stage input changed and no stage was redone, and ``make signoff SIGNOFF_FLAGS=--record`` ran from 15:50 to 16:40 and exited 0::

    PASS  electrical   28 of 28 items passed, 324 s
    PASS  slack        57 of 57 items passed, 328 s
    PASS  clocks       27 of 27 items passed, 695 s
    PASS  mutants      2 of 2 items passed, 1173 s
    PASS  drc          3 of 3 items passed, 1731 s
    PASS  faults       10 of 10 items passed, 361 s
    SIGNOFF PASS pdaf_top: 30 passed; not applicable: frozen, rebuilt, levels, record
    own checks exit 0, signoff run exit 0

``runs/signoff.csv`` from this run was committed alone as 1ea15ee, which changes no build input. ``signoff run signoff/pdaf_top.toml --release`` then ran on the same build with the checkout there, from 16:41 to 17:06::

    PASS  drc          3 of 3 items passed, 751 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pdaf_top: 31 passed; not applicable: frozen, rebuilt, levels

Sign-off figures
----------------

=====================================  ======================================  ==================================
figure                                 signoff_rebuild_14                      release 3.0 (signoff_rebuild_13)
=====================================  ======================================  ==================================
setup, slow (func, capture, shift)     +0.216, +0.216, +3.460 ns               +0.110, +0.111, +3.746 ns
hold, fast (func, capture, shift)      +0.099, +0.099, +0.091 ns               +0.101 ns in every mode
power on the workload                  14.528 mW                               14.470 mW
clock-pin slew, typical                119.1 ps                                109.5 ps
IR drop                                0.055%                                  0.058%
cells (logic, placed)                  30,857 / 41,406                         30,793 / 41,181
cell area, utilisation                 694,612 um2, 52.9%                      692,007 um2, 52.9%
mutants, control mutants               27 of 30, 20 of 20                      26 of 30, 19 of 20
coverage (lines, branches)             100%, 99.79%                            100%, 99.78%
bench at 8.0 ns (row, band, latency)   1,029, 1,096, 2,410                     the same
bench at 8.474 ns                      1,029, 1,096, 2,410                     not run
faults                                 10 of 10                                7 of 7
=====================================  ======================================  ==================================

The mutants' survivors are 3, 9 and 30 (doc/weaknesses.rst). The ECO's func session put a ``sg13g2_buf_4`` beside six register-port flops with long nets and beside the ``sg13g2_nand3_1`` before ``u_compensate.gt_men`` (48 new cells and one resized in all), after which the flow's extraction read setup +0.040 ns. Its second round put one beside ``u_regs.reg_rdata[10]`` and repaired setup and hold (13 new cells, one resized), for +0.229 ns of setup and +0.101 ns of hold on the flow's extraction.

Own checks
----------

==========================  ==============================================================================================
check                       result
==========================  ==============================================================================================
clock report, func          clk_core 2.126 to 2.371 ns (skew 0.244), clk_rd 2.439 to 2.688 (0.249), clk_reg 1.943 to 2.155 (0.213)
clock report, capture       clk_core 2.125 to 2.369 ns, clk_rd 2.435 to 2.685, clk_reg on scan_clk 1.984 to 2.196
reset clear arcs            macro enables +3.248 ns setup (slow) and +0.717 ns hold (fast); addresses +2.123 / +0.759; unreset flops +3.148 / +0.126
OCC simulations             RTL and netlist pass; with delays pass at both corners, limit 3.880 ns, narrowest clk_core phase 3.926 ns
scan chains                 8 chains, 6 x 842 or 843 on clk_core, 278 on clk_rd, 249 on clk_reg, 1,099 shift cycles
floorplan                   52.9% utilisation
spares                      990 cells in 66 groups, farthest logic cell 230 um from a group
views                       96 of 96 arcs within 0.13%
port slack                  positive everywhere, worst ``crv_ready`` +0.229 ns setup (slow), +0.122 ns hold (fast)
four-state reset            pass
==========================  ==============================================================================================

clk_rd's latest pin, ``u_input.frame_count[3]``, is 0.012 ns inside the 2.7 ns insertion limit, against 0.091 ns in release 3.0. The clk_reg chain grew from 232 to 249 flops with the crossed read value and the settle flop. The reset clear arcs' unreset flops now include the row request's flags (``u_input.row_req_first`` at +3.148 ns).

Not run
-------

The macro trace comparison and the timing classes were not part of this run.

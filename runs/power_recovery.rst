Power recovery of release 2.0
=============================

Release 2.0 must spend at most 17.4 mW on sign-off's workload run (``+test=workload``, func, typical corner), against 20.53 mW in release 1.1. The baseline, release 1.1's RTL with the saturating counters folded in, read 20.70 mW (runs/power_breakdown.rst, run power_baseline). Three quarters of it was clock: the flops' clock pins (8.5 mW by the Liberty estimate, inside 10.64 mW of sequential power) and the clock tree's cells (6.79 mW, 5.0 mW of it in the three leaf levels). A flop on the free-running clk_core cost 4.8 to 5.0 uW, and one behind a lane-group gate open 13% of the time about 1 uW.

Steps
-----

Each step names the line of the baseline's breakdown that it cuts. The expected saving was taken from the baseline before the change, and the measured one is the difference between the baseline's ``power/instances.tsv`` and the trial's, summed over the same cells (both sign-off's figures).

===========================================================  =======================================================  ===========  ===========
step                                                         line of the breakdown                                    expected mW  measured mW
===========================================================  =======================================================  ===========  ===========
gates on the correlator's band registers (329 flops)         flops, ``u_correlate`` banks on the free clock (1.543)   1.4          1.303
gates on the stream's FIFO and output words (197)            flops, ``u_stream`` (0.974)                              0.9          0.930
gates on the accumulator's band records and counters (131)   flops, ``u_accumulate`` banks on the free clock (0.641)  0.6          0.578
gate on the core status snapshot (64)                        flops, ``u_snap_core`` (0.312)                           0.3          0.311
gates on the register block's configuration and words (173)  flops, ``u_regs`` (0.333)                                0.3          0.304
accumulator word gates on ``comp_valid`` (69)                flops, ``held_*`` behind the pipeline gates (0.141)      0.1          0.069
new clock gates (12) and the changed ones                    clock gates (0.053)                                      -0.04        -0.016
leaf levels of buf_4 and buf_8, and fewer free leaves        ``clk_leaf_1_*`` (3.730)                                 1.2          2.038
                                                             ``clk_leaf_2_*`` and ``clk_leaf_3_*`` (1.811)            0.5          0.989
other clock cells (pads, H-tree, heads)                      1.180                                                    0            0.058
hold cells                                                   0.176                                                    -0.1         -0.001
total                                                        20.700                                                   5.2          6.602
===========================================================  =======================================================  ===========  ===========

The leaf rows hold two effects that one trial does not separate: each buffer is half the size, and the buffers under the new gates run only while their gates are open. The gates' open shares in the workload run are in the trial's breakdown (``GATE high``): the correlator's three band gates 0.132, the stream's word gate 0.034, the accumulator's record gates 0.001 to 0.002, its row counter gate 0.247 and its word gates 0.122, the snapshot gate 0.003, and the register block's gates 0.024 to 0.090 of clk_reg's cycles.

Not taken, by the breakdown: a gate of their own for the lane snapshots (0.76 mW of flops already behind gates open 13% of the time, and a second gate level on the latest branches), macro enables (1.31 mW of macros, whose enables are already set only on access cycles, 6 to 13% of the time), operand isolation in the lanes (the lanes' flops and the flat logic together are 1.2 mW of combinational power), and resizing after routing (the 14.1 mW already met the limit with 3.3 mW to spare). The input unit stays on the free-running clock (1.28 mW), as the specification gives.

Trials
------

gating_trial_1
   ``make finish`` on commit 88e9af5, one gate for each of the correlator's and the accumulator's band registers. The clock tree stage read clk_core at 2.697 to 3.290 ns on placement parasitics, against 2.680 to 3.053 ns for the baseline. The latest pins were the correlator's header and counters and the accumulator's records, whose registers lay over half the die under one gate (the header at x 1,907 to 2,177 um, the left word at y 238 um, the right word at y 1,265 um). The run was stopped before detailed routing, and each gate was split into three by place (commit 69ea921).

gating_trial_2
   ``make finish`` and ``signoff run`` on commit 69ea921. clk_core read 2.067 to 2.278 ns at global route (baseline 2.143 to 2.500), and the flow's clock report on the final database read clk_core 2.209 to 2.468 ns and clk_rd 2.401 to 2.548 ns in capture, all passing. Sign-off read **14.099 mW**, setup +0.387 ns, and failed two items: hold in shift at the fast corner, -0.013 ns from ``u_regs.gain_word[18]`` to the gain table's A_DIN[18], and one capacitance, a repair buffer's net at 317 fF against 300 (``load_slew15011``). The ECO had repaired hold to +0.051 ns in each session, and the later sessions' reroutes took up to 40 ps of it again (func fast 0.051 to 0.011 ns on the flow's extraction), while the capacitance miss came from the reroute after the repair. The ECO's hold margin went to 0.1 ns and its capacitance margin to 20% (commit 7baf99f).

::

   FAIL  slack        56 of 57 items passed
           fail hold/shift/fast_1p32V_m40C: -0.01255 ns (at least 0), u_regs.gain_word[18]$_DFFE_PP_/Q to u_gain.u_macro/A_DIN[18]
   FAIL  electrical   25 of 28 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew15011/X 317.2 fF (at most 300)
   figures: ... power_mw=14.099 ... setup_slack_ns=0.3873 hold_slack_ns=-0.01255

Sign-off's power figure can't be read before detailed routing, since its power check runs the workload on the final netlist with sign-off's own extraction, and ``signoff run --early`` judges constraints only. Each step was therefore judged on the clock tree stage's insertion and the global route's timing, and its power on the routed trial.

gating_trial_3
   gating_trial_2's build with the ECO's new margins, from the ECO stage on (commit 7baf99f's ``flow/settings/eco.tcl``). Sign-off passed slack (57 of 57: setup +0.378 ns, hold +0.084 ns), goals (6 of 6, **14.10 mW**), faults (7 of 7), DRC, LVS and gate simulation, and failed one capacitance again, now behind ``load_slew15095``. That buffer was a buf_1 that the ECO's own repair_design had put halfway along a 1,100 um scan net (``u_regs.state[0]`` to the scan input of ``u_regs.reg_rdata[7]`` by the east edge), and the half that it drove came out at 317 fF after the reroute, over buf_1's own 300 fF. A margin can't cover a net that is estimated before it is routed, so the ECO's repair_design now buffers with buf_2 and up (commit d02716b).

Run of record
-------------

signoff_rebuild_11 (``make signoff`` from a fresh clone of 2e59712, the run of record of release 2.0) read **14.125 mW**, 6.575 mW below the baseline and 3.275 mW inside the limit. By group, from the two runs' ``power/instances.tsv`` (runs/power_breakdown.rst and runs/power_breakdown_2_0.rst):

========================  ===========  ==============  =========
group                     baseline mW  release 2.0 mW  change mW
========================  ===========  ==============  =========
flops                     10.637       7.109           -3.528
clock tree, leaf levels   5.541        2.532           -3.009
clock tree, other cells   1.191        1.139           -0.052
clock gates               0.053        0.069           +0.016
hold cells                0.176        0.188           +0.012
macros                    1.311        1.310           -0.001
combinational and repair  1.791        1.778           -0.013
total                     20.700       14.125          -6.575
========================  ===========  ==============  =========

signoff_rebuild_9 (``make signoff`` from a fresh clone of d02716b), whose own checks failed the reset clear arcs and the spares' reach, read 14.100 mW on the same RTL; release 2.0's fixes for those two (runs/reset_clear_repair.rst, runs/spares.rst) came with 25 uW more: 17 uW in the leaf levels, 11 uW in the other clock cells (79 clock pad buffers against 77), 2 uW of hold cells, 1 uW of flops, and 6 uW less in the combinational cells and repairs. Which part of that comes from the changed placement and which from the repairs was not separated.

The ECO's hold margin of 0.1 ns added 0.012 mW of hold cells. The clock-pin slew at the typical corner is 146 ps against 150 ps, with the bottom leaf level of buf_4.


Release 1.3: saturating input counters as a metal-only change
==============================================================

Release 1.3 makes ``ROWS_DROPPED`` and ``ROWS_DISCARDED`` stop at 65,535 on release 1.1's final database as ``make`` rebuilds it (``build/flow/6_final.odb``), with every cell, every place and every layer from Via3 up kept. The function, the RTL and testbench patches in ``eco/``, the comparison that finds the patch and the documents' counter rule are release 1.2's. What changed is the stage that puts the patch into the layout: ``make eco`` now maps it onto spare gates as a tree across groups and routes only the changed connections. Every figure below is from the run of record **signoff_rebuild_8** (runs/signoff_rebuild_8.rst) unless another run is named. The working build before it (``change_trial``, the same scripts on signoff_rebuild_7's release 1.1 database, which is byte-identical) gave a byte-identical DEF of the change.

Reach
-----

The reach is the largest distance from a spare to the pins it joins that the changed paths can afford. The budget is the counters' worst setup slack at the slow corner before the change, +1.524 ns (func, ``u_input.rows_dropped[14]`` D pin, the flow's extraction), less a margin of 0.5 ns for the gap between this estimate and sign-off's extraction, so 1.024 ns. The costliest place for a spare is in a counter's enable path, which arrives last: the old enable must run out to the spare and back, 2R of wire, and the spare drives the moved loads (five inputs, 12 fF). ``scripts/eco_map.py`` prices that with the slow corner's Liberty tables for ``sg13g2_and2_2`` and ``sg13g2_buf_4`` and the platform's Metal2 and Metal3 RC (2.04 ohm/um, 0.176 fF/um, with the Elmore delay of the wire):

=========  ====================  =================  ========================  ==================
R (um)     AND2 alone (ns)       its slew (ns)      AND2 and buf_4 (ns)       added delay (ns)
=========  ====================  =================  ========================  ==================
100        0.388                 0.200              0.515                     0.390
200        0.492                 0.363              0.631                     0.499
300        0.610                 0.561              0.748                     0.626
400        0.741                 0.791              0.873                     0.902
486        0.866                 1.014              0.981                     1.024
=========  ====================  =================  ========================  ==================

The added delay is the AND2's, or past about 320 um, where the AND2's slew at the far pin passes 0.6 ns, the AND2's and a buf_4's, plus the extra wire's delay on the old driver. The budget is used up at **R = 486 um**. Every gate of the mapping lies within that of every pin it joins (the farthest 310 um), and no new net's estimated slew passes 0.6 ns (the slowest 0.462 ns on ``eco_sat_g0_12``), so no repeater was placed. The paths from the counter bits through the tree start about 1.5 ns before the discarded counter's enable (2.83 to 2.99 ns against 4.56 ns at their driver pins), and the mapper's estimate of the longest of them is 1.429 ns. The mapped paths were then timed after routing, which is what the timing section below reports.

Mapped gates
------------

The dropped counter's two-gate patch stays in group 13, as in release 1.2. The discarded counter's patch is the enable AND NOT(the AND of 13 existing nets), and its complement for the two loads that took the enable through an inverter. Its cube is built in two leaf groups, 45 (east, seven counter bits) and 19 (compensator, the prefix term and five bits), which each AND their literals with NAND2 and NOR2 alternating and AND2 where the polarity allows. Group 13 joins the two partial results with a NOR2, inverts it once, and gates the enable with an AND2 (a MUX2 with A0 on its tie) and a NAND2. The A21OI gates serve as NAND2 with B1 left on its tie.

===========================  ==================  =====  ========  ==========================================  =================  =========
instance                     cell                group  function  inputs                                      output             wire (um)
===========================  ==================  =====  ========  ==========================================  =================  =========
``spare_g13_compensator_2``  sg13g2_nand2_2      13     NAND2     ``_32721_``, ``rd_status[15]``              ``eco_sat_g1_0``   11.5
``spare_g13_compensator_5``  sg13g2_and2_2       13     AND2      ``_27511_``, ``eco_sat_g1_0``               ``eco_sat_g1_1``   192.7
``spare_g45_east_5``         sg13g2_and2_2       45     AND2      ``rd_status[25]``, ``[26]``                 ``eco_sat_g0_2``   8.9
``spare_g45_east_2``         sg13g2_nand2_2      45     NAND2     ``rd_status[27]``, ``[28]``                 ``eco_sat_g0_3``   5.7
``spare_g45_east_3``         sg13g2_nand2_2      45     NAND2     ``rd_status[29]``, ``[30]``                 ``eco_sat_g0_4``   5.0
``spare_g45_east_7``         sg13g2_mux2_2       45     AND2      ``rd_status[31]`` (S), ``eco_sat_g0_2``     ``eco_sat_g0_5``   3.7
``spare_g45_east_4``         sg13g2_nor2_2       45     NOR2      ``eco_sat_g0_3``, ``eco_sat_g0_4``          ``eco_sat_g0_6``   14.3
``spare_g45_east_8``         sg13g2_a21oi_2      45     NAND2     ``eco_sat_g0_5``, ``eco_sat_g0_6``          ``eco_sat_g0_7``   194.9
``spare_g19_compensator_7``  sg13g2_mux2_2       19     AND2      ``_27466_`` (S), ``rd_status[20]``          ``eco_sat_g0_8``   3.2
``spare_g19_compensator_2``  sg13g2_nand2_2      19     NAND2     ``rd_status[21]``, ``[22]``                 ``eco_sat_g0_9``   6.9
``spare_g19_compensator_3``  sg13g2_nand2_2      19     NAND2     ``rd_status[23]``, ``[24]``                 ``eco_sat_g0_10``  7.4
``spare_g19_compensator_4``  sg13g2_nor2_2       19     NOR2      ``eco_sat_g0_9``, ``eco_sat_g0_10``         ``eco_sat_g0_11``  16.5
``spare_g19_compensator_8``  sg13g2_a21oi_2      19     NAND2     ``eco_sat_g0_8``, ``eco_sat_g0_11``         ``eco_sat_g0_12``  325.1
``spare_g13_compensator_4``  sg13g2_nor2_2       13     NOR2      ``eco_sat_g0_12``, ``eco_sat_g0_7``         ``eco_sat_g0_13``  15.2
``spare_g13_compensator_0``  sg13g2_inv_2        13     INV       ``eco_sat_g0_13``                           ``eco_sat_g0_14``  27.4
``spare_g13_compensator_7``  sg13g2_mux2_2       13     AND2      ``_27462_`` (S), ``eco_sat_g0_14``          ``eco_sat_g0_15``  128.8
``spare_g13_compensator_3``  sg13g2_nand2_2      13     NAND2     ``_27462_``, ``eco_sat_g0_14``              ``eco_sat_g0_16``  110.3
===========================  ==================  =====  ========  ==========================================  =================  =========

``rd_status[16..31]`` are the discarded counter's bits, ``rd_status[15]`` the dropped counter's bit 15, ``_27466_`` the prefix of bits 0 to 3, and ``_27462_`` and ``_27511_`` the two counters' old enables. The wire is the output net's length after the change (``scripts/eco_diff.py`` on the two DEFs). ``eco_sat_g0_15`` drives the discarded counter's three direct loads and ``eco_sat_g0_16`` the two that were behind the inverter; ``eco_sat_g1_1`` drives the dropped counter's three.

Groups were chosen by the longest leaf-to-load path first and the total wire next, among every choice of a root and up to four leaf groups from the eight groups nearest the patch, within the reach. 38 spare pins that other nets' Metal2 covers across their whole width were not used. Each group holds 11 spare cells besides its ties. Group 13 used 6, group 45 used 6 and group 19 used 5, and ``make flow-check-spares`` on the change's database reports 17 spares used and 555 left.

Wires and masks
---------------

Only the changed connections were routed. A scratch session read the edited database's DEF, held every other net as special wiring with its own shapes (patches too) and routed 42 nets on Metal1 to Metal3 in one round, in 229 s at 8 threads:

- 17 new nets, routed whole;
- 17 nets that gained a pin (the 13 literals, ``_27466_``, ``rd_status[15]``, ``_32721_`` and the two old enables), which keep their wire: each new pin is routed to a pin placed on the middle of the net's own Metal2 or Metal3 segment nearest it, with a 0.4 um gap opened on each side in the held segment, and the branch is spliced onto the whole old wire;
- eight spare tie nets that gave up inputs. A group's tie net runs its trunk on Metal2 over the inputs it gives up, so its remaining pins are routed again inside the group.

Three nets that lost loads had only the branches to those loads pruned: ``_27462_`` 13 of 56 elements, ``_27482_`` 8 of 34 and ``_27511_`` 7 of 35. Pruning stops at any shape from Via3 up, so ``_27482_`` and ``_27511_`` each keep two short stubs of their old Metal4 wire with the Metal3 piece below each via. The router reported 17 violations, each between a branch and its own net's anchor segment inside the gaps, which the splice closes, and none else. The router's checker then ran on the changed area of the spliced database and found nothing.

Changed masks, from ``scripts/eco_diff.py`` on release 1.1's and release 1.3's DEF:

=======================================  ==========================================================
masks                                    nets
=======================================  ==========================================================
Metal1, Via1, Metal2, Via2, Metal3       43: the 17 new nets, the 17 nets with a branch, ``_27482_`` and the 8 tie nets
Via3, Metal4, Via4, Metal5, TopVia1,     none
TopMetal1, TopVia2, TopMetal2
base layers                              none: no cell added, removed, moved or resized, fill unchanged
=======================================  ==========================================================

Sign-off's ``frozen`` check against ``build/flow/6_final.odb`` keeps the base layers, placement, ports, pins, outline, clock tree and the eight held layers, with cells_added, cells_removed, cells_moved and cells_resized 0 and nets_rerouted 43, the count above, against a goal of at most 43.

Timing of the changed paths
---------------------------

``scripts/change_timing.sh`` times the paths to the counters' D pins, the paths through the new nets (``eco_sat_*``) and the whole design, every mode at both corners, before and after the change. ``make signoff`` runs it on the flow's extraction with the own checks, and again on sign-off's own extraction once both sign-off runs have written theirs (``make change-timing-signoff``). It fails unless every figure after the change has positive setup, and hold of at least 0.05 ns at the fast corner.

On sign-off's extraction, in ns:

========  =======  ======  =============  ============  ================  ===============  ============  ===========
database  mode     corner  counter setup  counter hold  new nets setup    new nets hold    design setup  design hold
========  =======  ======  =============  ============  ================  ===============  ============  ===========
before    func     slow    +1.501         +0.655        n/a               n/a              +0.308        +0.170
before    func     fast    +5.580         +0.237        n/a               n/a              +2.559        +0.071
before    shift    slow    +32.218        +0.655        n/a               n/a              +3.436        +0.170
before    shift    fast    +36.297        +0.237        n/a               n/a              +6.285        +0.056
before    capture  slow    +1.501         +0.655        n/a               n/a              +0.308        +0.170
before    capture  fast    +5.580         +0.237        n/a               n/a              +2.560        +0.071
after     func     slow    +1.121         +0.702        +1.121            +1.194           +0.308        +0.170
after     func     fast    +5.444         +0.255        +5.444            +0.430           +2.560        +0.071
after     shift    slow    +31.838        +0.703        +31.838           +1.194           +3.436        +0.170
after     shift    fast    +36.161        +0.255        +36.161           +0.430           +6.285        +0.056
after     capture  slow    +1.121         +0.702        +1.121            +1.194           +0.308        +0.170
after     capture  fast    +5.444         +0.255        +5.444            +0.430           +2.560        +0.071
========  =======  ======  =============  ============  ================  ===============  ============  ===========

On sign-off's extraction the counters lose 0.380 ns of setup at the slow corner (+1.501 to +1.121 ns), within the 1.024 ns that the reach allowed, and hold on the changed paths is at least +0.255 ns at the fast corner. The design's worst figures are release 1.1's in every mode and corner, among them shift hold +0.056 ns.

On the flow's extraction, in ns:

========  =======  ======  =============  ============  ================  ===============  ============  ===========
database  mode     corner  counter setup  counter hold  new nets setup    new nets hold    design setup  design hold
========  =======  ======  =============  ============  ================  ===============  ============  ===========
before    func     slow    +1.524         +0.654        n/a               n/a              +0.321        +0.173
before    func     fast    +5.642         +0.236        n/a               n/a              +2.539        +0.051
before    shift    slow    +32.241        +0.654        n/a               n/a              +3.444        +0.173
before    shift    fast    +36.359        +0.236        n/a               n/a              +6.361        +0.051
before    capture  slow    +1.524         +0.654        n/a               n/a              +0.320        +0.173
before    capture  fast    +5.642         +0.236        n/a               n/a              +2.539        +0.051
after     func     slow    +1.145         +0.702        +1.145            +1.191           +0.321        +0.173
after     func     fast    +5.514         +0.253        +5.514            +0.420           +2.539        +0.051
after     shift    slow    +31.862        +0.702        +31.862           +1.191           +3.444        +0.173
after     shift    fast    +36.231        +0.253        +36.231           +0.420           +6.361        +0.051
after     capture  slow    +1.145         +0.702        +1.145            +1.191           +0.320        +0.173
after     capture  fast    +5.514         +0.253        +5.514            +0.420           +2.539        +0.051
========  =======  ======  =============  ============  ================  ===============  ============  ===========

Here the counters lose 0.379 ns, their worst path now runs through the new nets, and hold on the changed paths is at least +0.253 ns at the fast corner. The design's worst paths in every mode and corner are release 1.1's and unchanged, so no repair was needed and none was made.

Attempts
--------

===========================  ==============================================  =========================================  ===============================================
attempt                      method                                          best figure                                what limited it
===========================  ==============================================  =========================================  ===============================================
release 1.2                  spares within a fixed 250 um, one- and          2 spares and 7 new cells; 11 masks         no spare group within 250 um held the 14-gate
(signoff_rebuild_7)          two-gate patches only; nets rerouted whole      changed (base layers, Metal1 to            cube; rerouting whole nets moved old wires up
                                                                             TopMetal1)                                 to TopMetal1
tree, first route            tree across groups 13, 19 and 45; scratch       17 spares, no new cell; Metal1 to Metal3   held patches (RECT) missing in the scratch
(change_trial)               routing with held special wires                 only; frozen 14 of 14                      session: 9 Metal2 spacings at sign-off, and a
                                                                                                                        Metal3 minimum area under a kept Via3
tree, held patches           the same, patches held, the segment under a     17 spares; Metal1 to Metal3; routing 6     none
(change_trial, signoff_      kept via kept, checker rounds after the splice  of 6, sign-off's DRC clean
rebuild_8)
===========================  ==============================================  =========================================  ===============================================

Before the first route served, two scratch routes of the same mapping were stopped and mended. In the first, a branch pin that covered its whole anchor segment touched the net's own held vias at the segment's ends, and the router spent its 64 rounds on those shorts (23 violations left after 15 minutes). In the second, with the gaps, 17 of the 31 violations were between a branch and its own segment inside the gaps, and the other 14 were spare inputs under a tie net's trunk and a spare output under ``_06835_``. The gaps around the branch pin, the tie nets routed again, the spare pins left unused where other nets cover them, and the classing of a branch's violations on its own segment came from those.

Checks seen to fail
-------------------

Each of the change stage's own checks was run once on a bad input, outside the run of record, on the working build:

- ``scripts/eco_map.py`` with a margin of 1.0 ns (reach 221 um): ``FAIL patch 0 ... needs at least 14 two-input gates; 310 two-input spare gates are free, 8 of them within the reach 221 um of the patch's centre, and no choice of up to four of the 8 nearest groups holds the tree`` (exit 1). With a margin of 1.45 ns the dropped counter's patch fails first, and with a slew limit of 0.1 ns it fails naming the five nets that would need a repeater.
- ``scripts/eco_wires.py splice`` with Metal3 among the held layers: ``FAIL the change's wiring reaches held layers Metal3`` (exit 1).
- ``flow/eco_wires.tcl`` with the wire of ``eco_sat_g0_5`` left out of the spliced list: ``open eco_sat_g0_5 (spare_g45_east_8/A1, spare_g45_east_7/X)``, ``FAIL open nets`` (exit 1). With the first route's wires: 10 violations on changed nets (the 9 Metal2 spacings and the Metal3 minimum area that sign-off had found), 10 blockages written, exit 3 for another round.
- ``flow/eco_route.tcl`` with only Metal2 to route on: global routing stops (GRT-0228) and the stage fails (exit 1).
- ``scripts/check_spares.tcl`` with ``tests/cases/spares_tie_net_touchable.tcl``: ``FAIL: g02_accumulator_north: tie net spare_g02_accumulator_north_tiehi_3_net is not dont_touch``, ``SPARES CHECK FAILED: 1 findings``, on both release databases (208 tie nets checked).
- ``scripts/change_timing.sh`` with a hold margin of 0.5 ns (``PDAF_HOLD_MARGIN``): nine misses, the hold of the counters, the new nets and the design at the fast corner in each mode (``change timing: miss: func fast counter hold +0.252756`` and eight more), exit 1.

Not checked: the blockage rounds did not run in the run of record, since its first round was clean, so a second round is shown only by the exit and the blockage file of the bad input above.

Release 1.2: saturating input counters on release 1.1's database
=================================================================

Release 1.2 makes ``ROWS_DROPPED`` and ``ROWS_DISCARDED`` stop at 65,535. The change was made on release 1.1's final database as ``make`` rebuilds it (``build/flow/6_final.odb``), by ``make eco``: the RTL and testbench patches in ``eco/``, the patched RTL synthesised by release 1.1's own script, ``scripts/eco_compare.py`` to find the changed logic and its patch, ``flow/eco_change.tcl`` to map it and reroute, and release 1.1's finish stage into ``build/saturate/flow``. Every figure below is from the run of record **signoff_rebuild_7** (its build in ``/var/cache``, runs/signoff_rebuild_7.rst), unless another run is named. The same figures came out of the working build of the change before it (``saturate_trial``, the same scripts on a copy of signoff_rebuild_6's build).

It is not a metal-only change. The dropped counter's patch sits on two spare gates, but the discarded counter's patch needs more two-input gates than the spares in reach hold, so it was made of seven new cells on fill sites, with every start cell kept in place. ``frozen:base_layers`` of ``signoff/pdaf_top_saturate.toml`` stays open in ``signoff/pending`` with that count as its reason.

Changed logic
-------------

The comparison of the patched netlist (39,870 cells) with release 1.1's final netlist (40,744 instances) found 32 registers whose next state differs, ``u_input.rows_dropped[0..15]`` and ``u_input.rows_discarded[0..15]``, and no other endpoint (7,831 compared, the scan outputs aside). It ran on 7,792 vectors, 3,696 of them near the change, and checked each patch on four rounds of fresh vectors against all 7,839 endpoints with none differing. Sign-off's equiv and rtl checks then proved the database against the patched netlist and the patched RTL.

=================  ===============  ============================================================  =====================
counter            split net        patch                                                         gates
=================  ===============  ============================================================  =====================
``ROWS_DROPPED``   ``_27511_``      its 3 loads move to ``_27511_ AND NOT(_32721_ AND bit 15)``;   2 (on spares)
                                    ``_32721_`` is an existing prefix term without the enable
``ROWS_DISCARDED`` ``_27462_``      5 of its 6 loads (2 behind an inverter) move to the enable     7 new cells
                                    AND NOT(the AND of 13 existing nets: the prefix of bits 0 to
                                    3 and bits 4 to 15), and to its complement
=================  ===============  ============================================================  =====================

The discarded counter's enable enters its carry chain at bit 4 (an AND3 of the enable, bit 4 and the prefix of bits 0 to 3), so every prefix term above bit 3 carries the enable, and feeding one back into the enable would close a loop. Its saturation therefore needs a new AND of 13 nets, 14 two-input gates with the complement for the two loads behind the old inverter.

Mapped gates
------------

From ``build/saturate/flow/reports/change_gates.tsv`` and ``scripts/eco_diff.py`` on the two DEFs (wire length after the change):

===========================  ==================  ========  ==========================================================  ======================  ===========
instance                     cell                function  inputs                                                      output                  wire (um)
===========================  ==================  ========  ==========================================================  ======================  ===========
``spare_g13_compensator_3``  sg13g2_nand2_2      NAND2     ``_32721_``, ``rd_status[15]``                              ``eco_sat_g1_0``        9.5
``spare_g13_compensator_5``  sg13g2_and2_2       AND2      ``_27511_``, ``eco_sat_g1_0``                               ``eco_sat_g1_1``        185.4
``eco_sat_cell_0``           sg13g2_nand4_1      NAND4     ``_27466_``, ``rd_status[28]``, ``[27]``, ``[24]``          ``eco_sat_g0_nand_0``   12.0
``eco_sat_cell_1``           sg13g2_nand3_1      NAND3     ``rd_status[29]``, ``[22]``, ``[30]``                       ``eco_sat_g0_nand_1``   4.7
``eco_sat_cell_2``           sg13g2_nand3_1      NAND3     ``rd_status[21]``, ``[20]``, ``[26]``                       ``eco_sat_g0_nand_2``   23.2
``eco_sat_cell_3``           sg13g2_nand3_1      NAND3     ``rd_status[25]``, ``[23]``, ``[31]``                       ``eco_sat_g0_nand_3``   13.9
``eco_sat_cell_4``           sg13g2_or4_1        OR4       the four NAND outputs                                       ``eco_sat_g0_clear``    37.3
``eco_sat_cell_5``           sg13g2_and2_1       AND2      ``_27462_``, ``eco_sat_g0_clear``                           ``eco_sat_g0_enable``   16.3
``eco_sat_cell_6``           sg13g2_nand2_1      NAND2     ``_27462_``, ``eco_sat_g0_clear``                           ``eco_sat_g0_enable_n`` 11.3
===========================  ==================  ========  ==========================================================  ======================  ===========

``rd_status[16..31]`` are the discarded counter's bits and ``rd_status[15]`` is the dropped counter's bit 15. The seven new cells took the sites of seven ``sg13g2_fill_8`` cells (``FILLER_179_1486``, ``_179_1517``, ``_180_1527``, ``_180_1535``, ``_182_1495``, ``_182_1517``, ``_183_1509``) next to the discarded counter, and ten smaller fill cells took what each left. No start cell was moved, resized or removed.

Spares and their spread
-----------------------

The stage takes a spare only if it lies within 250 um (Manhattan) of every pin it joins. For the dropped counter, six two-input spare gates were free in reach, all in groups 13 (compensator region) and 45 (east region), and the two nearest in group 13 were taken, 218 um and 215 um from the farthest pin they join. For the discarded counter, no free two-input spare gate lies within 250 um of all 20 pins it would join (the nearest at 393 um), and groups 13 and 45 together hold 12 two-input gates (NAND2, NOR2, AND2, A21OI and MUX2) against the 14 it needs.

The counters belong to the input unit (the west region by unit), but they are placed at x 720 to 935 um, y 665 to 760 um, next to the compensator. The west region's own groups (50 and 51) lie about 590 um and more away, so the compensator's cluster is what served the change: group 13 is its member nearest the input logic. The spread did serve the dropped counter; for the discarded counter it would not have been enough even with every gate of groups 13 and 45 free. ``make flow-check-spares`` on the change's database reports 2 spares used and 108 left in the compensator region, 570 left in all.

Layers and nets
---------------

The router rerouted 32 nets: the 29 whose pins changed (the two split nets, 13 counter bits that gained loads, the two prefix terms ``_27466_`` and ``_32721_``, the inverter output ``_27482_``, the two tie nets of group 13 that gave up pins and the nine new nets) and three that it moved beside them (``_26521_``, ``net8932``, ``cfg_frame_rows[11]``). No clock net was rerouted. A net whose pins change loses its whole wire and is routed again, so the old wires of ``_27462_`` (447 um, up to TopMetal1) and of the counter bits count as changed too. Lowering the top routing layer for the rerouted nets stops the router on the old guides (DRT-0155), so it was not done.

Changed masks, from the DEF comparison:

- base layers: the new cells and fill cells (every front-end layer and Metal1 inside the cells, at seven sites);
- Metal1, Via1, Metal2, Via2, Metal3 (29 to 32 nets each), Via3, Metal4 (18 nets), Via4, Metal5 (10 nets), TopVia1 and TopMetal1 (one net, the old wire of ``_27462_``).

Frozen figures (sign-off's ``frozen`` check against ``build/flow/6_final.odb``): cells_added 7, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 32, each within the change configuration's goals. Ports, pins, outline, clock tree and placement are kept; ``base_layers`` lists the 24 differences (7 fill cells gone, 7 new cells, 10 new fill cells) and stays open.

Timing of the changed paths
---------------------------

``scripts/change_timing.sh`` (in ``make signoff``'s own checks), on the flow's extraction of each database, every mode at both corners, in ns:

========  =======  ======  =============  ============  ============  ===========
database  mode     corner  counter setup  counter hold  design setup  design hold
========  =======  ======  =============  ============  ============  ===========
before    func     slow    +1.524         +0.654        +0.321        +0.173
before    func     fast    +5.642         +0.236        +2.539        +0.051
before    shift    slow    +32.241        +0.654        +3.444        +0.173
before    shift    fast    +36.359        +0.236        +6.361        +0.051
before    capture  slow    +1.524         +0.654        +0.320        +0.173
before    capture  fast    +5.642         +0.236        +2.539        +0.051
after     func     slow    +1.360         +0.702        +0.321        +0.173
after     func     fast    +5.578         +0.253        +2.539        +0.051
after     shift    slow    +32.077        +0.702        +3.444        +0.173
after     shift    fast    +36.295        +0.253        +6.361        +0.051
after     capture  slow    +1.360         +0.702        +0.320        +0.173
after     capture  fast    +5.578         +0.253        +2.539        +0.051
========  =======  ======  =============  ============  ============  ===========

Paths through the new nets are at least +1.178 ns for hold at the slow corner and +0.425 ns at the fast corner; their worst setup is the counters'. The counters lose up to 0.164 ns of setup and gain hold, and the design's worst paths are the same as before, so no repair was needed and none was made. Sign-off's own figures on its own extraction, every mode and corner, are in runs/signoff_rebuild_7.rst.

Tests
-----

The testbench patch adds ``+test=saturate``: each counter reaches 65,535 by each of its causes in mid-traffic (1-beat rows discarded for their beat count, 1-beat PD rows skipped while the input waits for a frame start, and 1-beat PD rows dropped behind a request that waits for a bank), holds there on the next eight such rows, is read through the snapshot at 65,535, and is cleared by a reset of the clk_rd domain alone, after which the first row of the same cause reads 1. Taken frames before and after are checked against the model. The run takes about 2 s in Verilator, and all twelve runs 12.5 s. Run on release 1.1's RTL, it fails (runs/saturate_tests_on_1_1.rst), and the change configuration keeps that as its fault.

Checks seen to fail
-------------------

Each of the change's own checks was run once on a bad input, outside the run of record:

- ``scripts/eco_compare.py`` with release 1.1's own synthesis netlist as the patched netlist: ``FAIL: no endpoint changed between the two netlists`` (exit 1). With ``--mutate wrong``, which drops one net from the discarded counter's cube: every check round finds the 16 ``rows_discarded`` registers different, ``FAIL: the patched base differs from the patched netlist`` (exit 1). A first version of that mutation crashed on the cube (exit 1, a Python error) and was replaced; the change only touches the mutation branch, and ``make eco`` after it reran the comparison alone, which wrote the same patch, so no later stage was redone.
- ``flow/eco_change.tcl`` with new cells not allowed (``PDAF_ECO_NEW_CELLS=0``): ``eco: FAIL group 0 needs 14 two-input gates against 0 free spare gates within 250.0 um`` (exit 1, no database written).
- ``scripts/check_spares.tcl`` with ``tests/cases/spares_used_untied.tcl``, which opens an input of a used spare: ``FAIL: g13_compensator: used spare_g13_compensator_3/A is not connected``, ``SPARES CHECK FAILED``.
- ``scripts/change_timing.sh`` with a missing database or SPEF prefix, and with an SDC that can't be read: it names the input or the failed session and exits 1.
- The new bench run on release 1.1's RTL fails (runs/saturate_tests_on_1_1.rst), and the model's self-test ``test_input_counters_stop_at_limit`` fails on the wrapping model, reading (1, 1) for (65,535, 65,535).

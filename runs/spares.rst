Spare cells
===========

Release 1.0 had no spare cells, so a functional fix after the base layers would have needed a new set of masks. Release 1.1 puts groups of spare cells into the layout after global placement (stage ``5_1_spares``, flow/spares.tcl with flow/spare_regions.tcl and flow/settings/spares.tcl), so that a later fix can be made in the metal and via layers alone. The mix, the regions and why the spare flop stays off the chains are in doc/specification.rst (Spare cells).

Each group has 15 cells: two ``sg13g2_inv_2``, two ``sg13g2_nand2_2``, one each of ``sg13g2_nor2_2``, ``sg13g2_and2_2``, ``sg13g2_xor2_1``, ``sg13g2_mux2_2``, ``sg13g2_a21oi_2``, ``sg13g2_buf_4`` and ``sg13g2_sdfrbp_1``, three ``sg13g2_tielo`` and one ``sg13g2_tiehi``. Inputs are tied, outputs are open, the gates, ties and tie nets are dont_touch, and every cell is named ``spare_gNN_REGION_*``.

Reach: the first version and its fix
------------------------------------

The first version planned the groups on the logic cells of the global placement. In ``signoff_rebuild_5`` (a record run of that version, cut off with its machine before its sign-off ended; its own checks had run) ``make flow-check-spares`` on the final database failed::

    spares: 705 cells in 47 groups, 1.85% of 38059 logic cells
    spares: farthest logic cell at (2002, 13) um, 497 um from a group (Manhattan), limit 250

The farthest cell was a port buffer that the resize stage had put beside a scan port on the south edge, after the spares stage. The stage now counts every signal port with the logic when it plans reach, since each gets a buffer beside it. A first attempt at that, which looked for a site among the bins that hold logic, never ended: some ports had no such bin within reach, so the same site was chosen again and again. A group for reach now goes to the placeable point nearest the farthest bin (a bin row whose rows hold the whole group, with the group's centre moved inside the row's span), and a bin that no row reaches is dropped with a warning for the check to report, so the loop ends.

The same run's floorplan check reported 47 findings ``scan flop spare_gNN_*_10 is on no chain``: the check counted the spare flops with the chain flops. It now counts a flop named ``spare_*`` whose scan enable is tied low apart, as the chain simulation's netlist writer does, and a spare flop wired otherwise is still reported.

Stage figures
-------------

In ``signoff_rebuild_6`` (the run of record of release 1.1) the stage found 33,695 logic cells in the six regions and 190 signal ports, placed 27 groups by region and added 25 for reach (flow log of the stage)::

    spares: west                 1658 cells,  1 groups
    spares: compensator          2744 cells,  2 groups
    spares: accumulator_north    1479 cells,  1 groups
    spares: accumulator_south    1379 cells,  1 groups
    spares: correlator          24364 cells, 20 groups
    spares: east                 2071 cells,  2 groups
    spares: 190 signal ports counted with the logic for reach
    spares: farthest logic bin 1180 um from a group
    ...
    spares: farthest logic bin 220 um from a group
    spares: 25 groups added for reach
    spares: 780 cells in 52 groups, 2.31% of 33695 logic cells

Six of the added groups stand at the core's south and east edges: (39, 10), (279, 10), (2017, 10), (2257, 110), (2257, 710) and (2257, 1310) um. Four stand within 60 um of each other in the compensator's region, at (390, 390), (430, 390), (450, 390) and (470, 390) um. Each went to the placeable point nearest a farthest bin, so no row nearer to those bins holds a whole group; the logic cell farthest from a group after the stage, at (408, 600) um and 230 um away (``make flow-check-spares`` on the stage's database in ``spares_trial``), lies above them.

Final database
--------------

``make flow-check-spares`` on ``6_final.odb`` of ``signoff_rebuild_6`` (its own checks)::

    region               cells  share  groups  spares expected
    west                  2187   5.9%       2      30        2
    compensator           2931   7.9%      10     150        2
    accumulator_north     1803   4.9%       5      75        1
    accumulator_south     1734   4.7%       8     120        1
    correlator           25589  69.0%      22     330       19
    east                  2827   7.6%       5      75        2
    spares: 780 cells in 52 groups, 2.05% of 38029 logic cells
    spares: farthest logic cell at (1848, 1336) um, 241 um from a group (Manhattan), limit 250
    SPARES CHECK PASSED

Every region has at least its proportional share of groups ("expected", out of 28), and the groups added for reach lift the thin regions above it. The logic cells counted here include the clock tree, the repair buffers and the port buffers, which is why there are 38,029 of them against 33,695 at the stage. The farthest logic cell lies 241 um from its nearest group, within the 250 um reach. The die, pins and outline are those of release 1.0 (sign-off's goals: die area 3.5358e+06 um2 within its bounds), and the floorplan check reports a utilisation of 52.8% (689,975 um2 of cells, 1,131,532 um2 of macros; 52.4% in release 1.0). Sign-off passed on the database that holds them (its placement, electrical, LVS and DRC checks read the final database). Its size check read 30,596 cells, buffers and ties aside, as in release 1.0, so it counts the synthesis netlist, which has no spares.

The picture of the routed block, ``runs/route_rebuild_6.png`` (``flow/image.tcl`` with ``IMAGE_STAGE=routed`` on the run's ``6_final.odb``), shows the spare cells highlighted in yellow.


Checks seen to fail
-------------------

- ``make flow-check-spares SPARES_MUTATE=tests/cases/spares_bad_placement.tcl`` moves the east region's groups to the west edge. On the spares database of ``spares_trial`` (commit c6ee5c0 built to detailed placement beside the run of record, same stage logs)::

      spares: farthest logic cell at (2270, 1311) um, 482 um from a group (Manhattan), limit 250
      FAIL: a logic cell lies 482 um from the nearest spare group
      SPARES CHECK FAILED: 1 findings

- ``tests/cases/floorplan_spare_flop_untied.tcl`` takes one spare flop's scan enable off its tie cell (run with ``CASE_SOURCE`` and ``CASE_TARGET`` on the detailed placement of ``spares_trial``). The floorplan check then fails with ``scan flop spare_g02_accumulator_north_10 is on no chain``, and ``scripts/sim_chains.sh`` on the same database with ``CHAINS FAIL: ... chains 5542 flops, the netlist holds 5543 scan flops``.


Release 2.0: spread groups, and the margin they spent
-----------------------------------------------------

Release 2.0's rebuild spreads the groups added for reach: each goes to the placeable point within reach of its bin that lies farthest from the groups placed so far, so that no four stand within 60 um as in release 1.1. In ``signoff_rebuild_9`` (fresh clone of d02716b) that choice put groups at the edge of the planning reach (230 um, the reach less a bin), and ``make flow-check-spares`` failed on the final database::

    spares: 870 cells in 58 groups, 2.27% of 38271 logic cells
    spares: farthest logic cell at (2284, 1314) um, 258 um from a group (Manhattan), limit 250
    SPARES CHECK FAILED: 1 findings

On that run's spares database the same check read 246 um at (2278, 1310) um: the planning reach leaves room for a bin's own cells and none for the cells that the resize stage, the clock tree and the repairs add or move afterwards, 12 um there.

Two settings in flow/settings/spares.tcl now keep that room (commit ce6bbd2): ``spare_reach_margin`` (20 um) is held back from the planning reach, and ``spare_spread`` (0.5) keeps a spread group within half of the planning reach of the bin that it serves. A bin between macros that no row reaches within the margined reach is served from the nearest row, as long as that lies within the reach. The stage alone, run on ``signoff_rebuild_9``'s global placement (trial ``spares_margin_trial``, stage log and ``make flow-check-spares`` on its database)::

    spares: the bin at (530, 630) um is served from 215 um, the nearest row
    spares: the bin at (1150, 10) um is served from 220 um, the nearest row
    total                33947 100.0%      61     915       27     0   671
    spares: 915 cells in 61 groups, 2.70% of 33947 logic cells
    spares: farthest logic cell at (522, 628) um, 224 um from a group (Manhattan), limit 250
    SPARES CHECK PASSED

A first version of the margin without the nearest-row rule dropped those two bins with a warning, and the check on its database failed at 273 um (522, 628). The final figure is the next run of record's.

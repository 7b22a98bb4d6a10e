Reset trees
===========

Class: reset clear into the macro enables (runs/speed_grade_paths.rst). In release 2.0 the clear reached ``u_accumulate.band_bank`` 2.3 ns after the bypass mux, behind six ``sg13g2_buf_1`` and ``sg13g2_buf_2`` that timing-driven global placement had put on the reset net. The resize stage now removes those buffers and builds a bisection tree from the mux (``flow/reset_tree.tcl``, :doc:`../doc/specification`, Reset trees).

The tree was tried on grade_trial_1's spares database (release 2.0's RTL at 8.0 ns) by running the resize and detailed placement stages by hand, once as they stand and once with the tree, 4 threads each. Figures are at the slow corner with ideal clocks and placement parasitics, on the clear's falling edge.

==================  ===========  ======  ===============  ====================================
domain              sinks        levels  buffers          longest root to sink along the tree
==================  ===========  ======  ===============  ====================================
clk_core            4,967        5       1/2/10/78/621    2,579 um
clk_rd              239          3       1/4/30           903 um
clk_reg             175          3       1/3/22           1,068 um
==================  ===========  ======  ===============  ====================================

=============================  =================  ================  ==========================  =========================
mux to RESET_B, worst / mean   resize, as before  resize, tree      detailed place, as before   detailed place, tree
=============================  =================  ================  ==========================  =========================
clk_core (ns)                  3.165 / 2.259      2.073 / 1.714     3.156 / 2.258               2.113 / 1.708
clk_rd (ns)                    1.721 / 1.113      0.741 / 0.675     1.726 / 1.114               0.740 / 0.672
clk_reg (ns)                   2.156 / 1.440      0.939 / 0.735     2.165 / 1.445               0.939 / 0.735
=============================  =================  ================  ==========================  =========================

The core mux itself switches 0.37 ns sooner, since it drives one buffer instead of a 0.117 pF net. The 853 ``sg13g2_buf_1`` on the reset nets (791 on clk_core) are gone and stay gone after detailed placement. ``repair_design`` left the tree alone in both stages. The stage takes about 6 s longer, and the cell area grew by 0.3%. With release 2.0's enable logic still in place, ``u_acc_l_a`` A_REN through the clear arcs went from -1.077 to -0.128 ns after detailed placement.

A first version built leaves of 24 pins, held dont_touch through the resize stage. Detailed placement's ``repair_design`` then split every leaf, since the library's default fanout limit is 8. It inserted 902 buffers, 836 of them ``sg13g2_buf_1`` on the core's cone, and the core's worst clear came to 3.63 ns, later than without a tree. Leaves therefore take 8 pins, the tree needs no dont_touch, and the script stops if a tree net exceeds its fanout limit.

Detailed placement legalised all 773 tree buffers (largest move 7.56 um). The floating-input, undriven and unloaded net counts equal those of the stage as it stood, and ``make flow-check-spares`` passed on the placed database (227 um). The run of record gives the tree's figures with routing and sign-off's extraction.

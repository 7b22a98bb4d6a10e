Clock insertion on the trial die, and leaf-level trials
=======================================================

The trial of ``hold_at_macro_pins.rst`` (die 2,296 x 1,537 um) went on through detailed routing and finish (8 threads): 0 router violations, setup -0.047 ns and hold +0.001 ns on the flow's own extraction. ``make clock-report`` on it failed::

    clk_core func     clk_core    5038     2.201     2.391     2.775   0.575  FAIL insertion above 2.70
                        latest   2.775 u_compensate.left_bins\[0\]$_DFF_PN0_/CLK

The latest register's clock path, extracted, slow corner (delay of each stage including the wire into it)::

    0.226    1.719 ^ u_compensate.u_pipe_gate.u_cell/GCLK (sg13g2_slgcp_1)
    0.171    1.891 ^ clk_leaf_3_569/X (sg13g2_buf_16)
    0.550    2.441 ^ clk_leaf_2_566/X (sg13g2_buf_16)
    0.316    2.757 ^ clk_leaf_1_545/X (sg13g2_buf_8)

The 60 latest registers all hang below ``clk_leaf_2_566``. The compensator's gate sat at its tap at (297, 374) um and its level-2 buffers at up to (808, 968) um, with one level-1 group spanning x = 82 to 539 and y = 386 to 956 um: the gated branches' registers lie across half the die, and the leaf levels, split by count from beside the gate, reach far from it. The branch was also padded by 0.235 ns (``clock_pad_512593``) to bring its mean to the others'.

Trials on the clock-tree stage alone (4 threads, same placement, the stage's placement-parasitic estimate; before: clk_core 2.704 to 3.099 ns, mean 2.903, skew 0.395):

==========================================================  ===========  =====  =====  =====
change                                                      clk_core     mean   max    skew
==========================================================  ===========  =====  =====  =====
groups within 200 um at level 1 and 500 um at level 2       worse        2.987  3.259  0.575
groups within 600 um at level 2 only                        worse        3.027  3.343  0.620
branches balanced on the middle of their range, not mean    no change    2.900  3.099  0.395
gates at their registers' centroid instead of the tap       worse        3.001  3.231  0.469
==========================================================  ===========  =====  =====  =====

None was taken. The clean rebuild (``signoff_clean_rebuild.rst``), on the frozen 2,296 x 1,540 um die, routed clk_core to 2.242 to 2.643 ns with the unchanged builder, so the limit holds there by 57 ps; the dispersed gated branches remain the place where it would be lost, and the trials above say that splitting their groups or moving their gates does not mend it. A later pass that needs more margin has to cluster those branches' registers by place (or place them closer), not by count.

A fifth trial kept groups within 400 um at level 1 in every domain: clk_reg improved (2.298 to 2.551 ns, skew 0.253, against 2.398 to 2.834 and 0.436) and clk_core rose by 16 ps at its maximum (3.130 against 3.114 on the rebuild's placement). The flow takes it for clk_rd and clk_reg only.

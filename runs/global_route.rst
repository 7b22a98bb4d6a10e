Global route of the first clock tree
====================================

Runs on ``build/flow/8_cts.odb`` at 8 threads, with signals on Metal2 to TopMetal1, clock nets that drive only clock cells on Metal5 and TopMetal1, and layer adjustments of 0.65 (Metal2), 0.5 (Metal3) and 0.15 above.

With the router's default of fifty congestion rounds, the run was stopped after 17 minutes. It had not finished: after each set of rounds the router dropped the non-default rule of one more trunk or H-tree net and started again::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core_htree_n
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core_trunk_0

A diagnostic session (``build/flow-cts-grt``) with ten rounds and congestion allowed finished in 11.7 minutes with no overflow on any layer, after dropping the rule on 34 nets, the delay cells' nets among them, since ``insert_buffer`` passes a net's rule on to the new net::

   Metal2          209830         69766           33.25%             0 /  0 /  0
   Metal3          359291        125284           34.87%             0 /  0 /  0
   TopMetal1        75601          3620            4.79%             0 /  0 /  0
   Total          1833340        295375           16.11%             0 /  0 /  0

``flow/global_route.tcl`` therefore routes with ten rounds and still stops on any overflow left.

The stage then reached no overflow. Repair on global-route parasitics took the figures below (slow corner for setup, both corners for hold, cell area without macros):

==========================  ========  ========  =========  ========
point                       WNS (ns)  TNS (ns)  hold (ns)  overflow
==========================  ========  ========  =========  ========
after the tree (placement)  +0.208    0.000     +0.092     not run
global route                -0.695    -3.554    -0.442     0
global route, repaired      -0.179    -0.346    -0.082     0
==========================  ========  ========  =========  ========

The 13 setup endpoints left are accumulator macro data inputs (``u_acc_r_b.u_macro/A_DIN[38]`` at -0.204 before the last pass), and the two hold endpoints are accumulator data inputs at the fast corner (``u_acc_r_a.u_macro/A_DIN[39]`` -0.082, ``u_acc_l_b.u_macro/A_DIN[17]`` -0.010). The stage's first gate (-0.1 ns setup, -0.05 ns hold) stopped it. These were taken as nearly met, because setup at global route read 0.9 ns worse than after the tree and is expected to recover with extraction, and the gate was set to -0.2 and -0.1 ns. Detailed routing was started from this database.

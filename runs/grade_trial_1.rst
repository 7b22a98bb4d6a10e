grade_trial_1: release 2.0's design at 8.0 ns
=============================================

Commit 95081bf, the constraints of the 125 MHz grade with release 2.0's RTL and flow, built with ``make finish`` from an empty build (22:25 to 23:37). It shows what the flow's own repair does at the new period before any change to the design.

=============================  ========  ========  =========  ========  ==========
stage                          WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC count
=============================  ========  ========  =========  ========  ==========
detailed place, ideal clocks   +0.387    0.000     -0.555     not run   not run
clock tree, repaired           +0.196    0.000     +0.096     not run   not run
global route, repaired         +0.048    0.000     +0.101     0         not run
finish (after the ECO)         +0.103    0.000     +0.088     0         0 (router)
=============================  ========  ========  =========  ========  ==========

WNS and TNS are the func mode's setup at the slow corner and hold the worst of both corners, on the flow's own parasitics. The ECO's reset clear repair found three endpoints below its 0.2 ns margin, the worst ``u_acc_l_a`` A_REN at -0.810 ns on the flow's extraction, and left none::

    eco reset clear: 3 endpoints below 0.2 ns, worst -0.809600 u_acc_l_a.u_macro/A_REN; 1673 other endpoints set false for this repair
    eco reset clear: after repair 0 endpoints below 0.2 ns, worst

``scripts/timing_classes.sh`` on the final database with the flow's SPEF found no setup endpoint within 0.1 ns in any mode and no hold endpoint within 0.05 ns. The flow closes the grade on its own extraction without a change, and the design changes that follow (runs/macro_enables.rst, runs/reset_trees.rst) fix the two failing classes at their cause rather than leaving them to repair. Sign-off's corners, parasitics, slack and power checks then ran on the build (``signoff run --only corners,parasitics,slack,power``, 4 cores)::

    PASS  power        6 of 6 items passed, 219 s
    PASS  slack        57 of 57 items passed, 223 s
    figures: power_mw=14.316 period_ns=8 setup_slack_ns=0.087693 hold_slack_ns=0.076766

Power on the workload at 8.0 ns is 14.316 mW against release 2.0's 14.125 mW at 8.474 ns. ``make reset-clear`` on sign-off's extraction passed with the macro enables at +0.463 ns (setup, slow) and +0.977 ns (hold, fast), both at ``u_acc_l_a``, after the ECO's repair.

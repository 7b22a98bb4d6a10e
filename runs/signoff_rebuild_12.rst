signoff_rebuild_12: first record run of release 3.0
====================================================

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of f768d7b beside the lock, with an empty build, started at 23:41. It holds the registered macro enables, the multiplier select flop and the reset trees. Sign-off ended with **SIGNOFF FAIL** on one check, ``electrical``, and 29 checks passed::

    FAIL  electrical   25 of 28 items passed, 177 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_regs.state[4]$_DFF_PN0_/Q 304.2 fF (at most 300)
    ...
    SIGNOFF FAIL pdaf_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, record

Its own checks that need no extraction passed (``own checks exit 0``). The make was stopped while sign-off's DRC ran, when the next record run was started, so the checks on sign-off's extraction were run by hand afterwards on the same build.

Figures
-------

========================================  ====================  ==================================
figure                                    signoff_rebuild_12    release 2.0 (signoff_rebuild_11)
========================================  ====================  ==================================
clk_core period                           8.0 ns                8.474 ns
setup slack, worst mode, slow             +0.111 ns             +0.458 ns
hold slack, worst mode, fast              +0.101 ns             +0.087 ns
power on the workload                     14.473 mW             14.125 mW
cell area                                 691,980 um2           682,819 um2
macro enables through the clear arcs      +2.523 ns             +0.440 ns (-0.019 ns at 8.0 ns)
========================================  ====================  ==================================

``make reset-clear`` on sign-off's extraction passed with every macro enable at +2.523 ns or more of setup, so the enable flops and the trees removed the class that failed at 8.0 ns. ``make timing-classes`` found the multiplier's classes above 0.35 ns, and the paths within 0.35 ns are now ``crv_ready`` into the stream's words (+0.111 ns) and the accumulator reads (+0.201 and +0.301 ns).

Cause and fix
-------------

The capacitance miss is a scan link. ``u_regs.state[4]`` sits at x = 1,086 um and the next flop on its chain, the port register ``u_regs.wdata_q[16]``, is held beside the east pins at x = 2,225 um, so the flop's output carries 1,140 um of wire to that scan input beside its one functional load. The flow's extraction read 300 fF against the limit of 300, and sign-off's 304.2 fF. The ECO found it and left it to sign-off, since its repair of electrical misses only upsized buffers and inverters::

    eco: electrical miss behind u_regs.state[4]$_DFF_PN0_ (sg13g2_sdfrbpq_1) is left to sign-off

A first fix (18e688d) gave such a flop its drive-2 cell. On this build's capture database the ECO's func session then stopped, since a resized flop puts its clock net among the nets to reroute::

    eco: FAIL clock net clk_leaf_1_864_net would be rerouted

The fix of 4a4fe3c puts a ``sg13g2_buf_4`` beside such a flop, which takes over its net. The same session on this build's capture database then ended cleanly, with the three flops of ``u_regs`` behind buffers and no slew, capacitance or fanout violator on the flow's extraction (``u_regs.state[4]`` now 0.19 pF behind ``eco_drive_*``)::

    eco: u_regs.state[4]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) drives eco_drive_2, sg13g2_buf_4
    eco: 0 router violations, 0 antenna violations, no open net among 41053, clock cells unchanged
    eco func after, slow: setup 0.129 ns, hold 0.322 ns
    eco func after, fast: setup 1.926 ns, hold 0.099 ns

The next record run, signoff_rebuild_13, builds 4a4fe3c.

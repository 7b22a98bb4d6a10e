mend_trial_2: the second layout of the mended RTL, to the ECO
=============================================================

Commit 20233b2, with the leaf groups behind clk_core's gates halved to 400 um and the ECO's electrical step that applied the driver fix alone, rebuilt the working build from the clock tree stage (13:08 to 14:35). It was stopped after the electrical step, since the func session's result showed two problems that the step could not mend. Sign-off did not run on it.

=============================  ========  ========  =========  ========  ==========
stage                          WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC count
=============================  ========  ========  =========  ========  ==========
global route, repaired         +0.015    0.000     +0.100     0         not run
ECO func, repaired (estimate)  +0.132    0.000     +0.100     not run   not run
ECO func, flow extraction      +0.041    0.000     -0.224     0         0 (router)
=============================  ========  ========  =========  ========  ==========

At global route clk_core's sinks spread from 2.059 to 2.348 ns (2.129 to 2.403 ns in mend_trial_1) on the flow's estimate. The fast hold figure is again the ``reg_rdata[17]`` port in the two-corner session.

What the func session left
--------------------------

After the func session's reroute the flow's extraction showed::

    u_compensate.gt_men$_DFF_PN0_/D         2.51    2.89   -0.38 (VIOLATED)
    _46781_/Y                               2.51    2.89   -0.38 (VIOLATED)
    u_regs.use_core$_DFFE_PN0P_/Q           0.30    0.34   -0.04 (VIOLATED)
    eco: electrical miss behind _46781_ (sg13g2_nand3_1) is left to sign-off

The driver fix handled scan flops, buffers and inverters, and ``_46781_`` is a ``sg13g2_nand3_1`` in the gain table's enable logic. Setup had fallen from the repair's estimate of +0.132 ns to +0.041 ns at ``u_compensate.low_even[16]``, behind a ``sg13g2_nor2_1`` (``_57950_``) that drives 95 fF with 1.2 ns of slew in the multiplier's select path.

Fixes
-----

- Commit 9ebead2: the driver fix puts a ``sg13g2_buf_4`` beside any driver that is not a buffer, an inverter or a clock gate.
- Commit 4835319: the electrical step also repairs setup and hold, with the func session's margins, on the func session's extraction.

Both were tried by hand on this build's ``10_3_func.odb``. With the first alone, the two misses were mended and setup stayed at +0.040 ns. With both, the step added 15 cells and resized one, rerouted 33 nets without a violation, and the flow's extraction then read::

    eco func after, slow: setup 0.230 ns, hold 0.325 ns
    eco func after, fast: setup 2.007 ns, hold 0.101 ns

with no slew or capacitance miss.

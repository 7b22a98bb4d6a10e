Reset clear arcs: the repair
============================

The specification (Resets) asks that a reset's clear reaches every SRAM enable and address, and the data pins of flops without a reset, before the next edge, so that no access starts while a macro is enabled. ``scripts/reset_clear_timing.tcl`` judges exactly those endpoints with clear arcs enabled, on sign-off's extraction (``make signoff`` runs it after the sign-off run).

The miss
--------

In ``signoff_rebuild_9`` (fresh clone of d02716b) the check failed at the slow corner::

    macro enables              -1.242      0.593  u_acc_l_a.u_macro/A_REN, u_rowbuf_l.u_macro/A_WEN
    FAIL judged setup -1.242 at u_acc_l_a.u_macro/A_REN
    FAIL judged setup -0.420 at u_acc_r_a.u_macro/A_MEN
    FAIL judged setup -0.503 at u_acc_r_a.u_macro/A_REN

The path runs from ``u_rst_core``'s second stage through its test-mode mux and four buf_1 buffers that repair_design had put on the reset net (0.3 to 0.4 ns edges) to the clear of ``u_accumulate.corr_bank``, and on through an inverter and an o21ai_1 driving 97 fF (a 1.48 ns edge) to the enables. Release 1.1 read +0.186 ns on the same endpoints. No stage of the flow timed clear arcs, so none repaired the path.

The repair
----------

The func session of the ECO stage (flow/eco.tcl, ``repair_reset_clear``, commit ce6bbd2) now enables the clear arcs after the electrical repair, finds every endpoint below ``eco_reset_margin`` (0.2 ns, flow/settings/eco.tcl), sets all endpoints other than the check's (SRAM enables and addresses, data and scan data of flops without a reset) false for setup, runs ``repair_timing -setup`` with that margin, and then removes the exceptions and the clear arcs before the usual setup and hold repairs. The clear arcs also make the data pins of reset flops and the ports fail (up to -4.4 ns at ``crv_data[29]``); the specification does not bound them (a flop that the same reset clears takes no new value from its data pin while the reset is held, and a port's timing to the top is the top's), so they are left out on purpose.

Trial ``reset_repair_trial``: the func session alone, run on ``signoff_rebuild_9``'s capture database with the flow's extraction (stage log)::

    eco reset clear: 3 endpoints below 0.2 ns, worst -1.261285 u_acc_l_a.u_macro/A_REN; 1232 other endpoints set false for this repair
    [INFO RSZ-0051] Resized 10 instances: 10 up, 0 up match, 0 down, 0 VT
    eco reset clear: after repair 0 endpoints below 0.2 ns, worst
    eco func after, slow: setup 0.395 ns, hold 0.304 ns
    eco func after, fast: setup 2.523 ns, hold 0.023 ns

The same session of ``signoff_rebuild_9`` read setup 0.390 and hold 0.029 ns after its repairs, so the ten upsized cells cost nothing measurable elsewhere. ``scripts/reset_clear_timing.tcl`` on the trial's ECO database, given the flow's own extraction in place of sign-off's (a stand-in for speed, not the judged figure)::

    macro enables               0.530      0.557  u_acc_l_a.u_macro/A_REN, u_rowbuf_l.u_macro/A_WEN
    macro addresses             1.539      0.773  u_gain.u_macro/A_ADDR[2], u_rowbuf_l.u_macro/A_ADDR[2]
    unreset flops               2.630      0.767  u_input.u_sync_enable.stage1$_DFF_P_/D, u_input.u_sync_enable.q$_DFF_P_/SCD

The judged figure, on sign-off's extraction, is the next run of record's.

The record run of that commit, ``signoff_rebuild_10``, stopped in the same session before the reset repair: repair_design could not buffer the enable net of ``u_correlate.g_group[0]``'s clock gate, whose cell the session held dont_touch (RSZ-3006). Commit 2e59712 leaves the integrated clock gates free, since their master is dont_use and has no other size. Trial ``eco_gate_trial``: the func session of 2e59712 on ``signoff_rebuild_10``'s capture database, with the flow's extraction (stage log, then the check with the flow's extraction in place of sign-off's, as above)::

    eco reset clear: 3 endpoints below 0.2 ns, worst -1.286831 u_acc_l_a.u_macro/A_REN; 1205 other endpoints set false for this repair
    eco reset clear: after repair 0 endpoints below 0.2 ns, worst
    eco func after, slow: setup 0.473 ns, hold 0.319 ns
    eco func after, fast: setup 2.472 ns, hold 0.098 ns
    macro enables               0.425      0.584  u_acc_l_a.u_macro/A_REN, u_rowbuf_l.u_macro/A_MEN

``make flow-check-spares`` on that ECO database (the spares of commit ce6bbd2, which 2e59712 keeps): 915 cells in 61 groups, 2.39% of 38,255 logic cells, farthest logic cell at (1156, 13) um, 233 um from a group.

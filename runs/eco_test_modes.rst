ECO in every mode
=================

In release 1.0 the ECO on the routed block repaired func alone, and sign-off's shift hold at the fast corner was +0.039 ns (``u_accumulate.row_ack`` to ``u_input.u_sync_ack.stage1``), below the flow's own 0.05 ns margin. The ECO comment said that shift's one miss was the SRAM input also seen in func, which no longer matched that run.

An SDC can be read once in a session (the port budgets' reference pins cannot be replaced), so the ECO now runs ``flow/eco.tcl`` three times on the extraction of ``10_route.odb``: shift (``10_1_shift.odb``), capture (``10_2_capture.odb``) and func (``11_eco.odb``). Shift and capture repair hold alone, with setup guarded in their own mode, and func repairs slew, capacitance, setup and hold as before. The hold paths that only the test modes time are scan paths and paths that func bounds as crossings by ``set_max_delay``, with 8 ns of room, and the func session repairs setup after them. Each session legalises and reroutes its own changes and runs the open-net walk.

The first trial passed the changed cells of the test-mode sessions to the func session by name and rerouted them there. Their 52 nets stayed unrouted (``eco: open net net15335, unreached output10078/A hold15344/X``, 37 open nets), because the incremental global route takes only nets changed after it starts, and reconnecting a pin of each did not mark them either. Each session now routes its own changes, at about 9 minutes of detailed routing each. The same trial also left the clock trunk ``clk_core_htree_n2_net`` open, after the router rerouted it around a violation, so a session now gives any open net another routing round before it judges the result.

Trial on the release 1.1 flow
-----------------------------

On ``release_1_1_trial`` (the committed flow of commit 0fd04b8 built in the working copy's build directory at 8 threads, on a machine that was later replaced, so its logs are gone; these lines were copied from them), with the flow's extraction::

    eco shift before, fast: setup 6.363 ns, hold -0.022 ns
    eco shift repaired, fast: setup 6.363 ns, hold 0.050 ns
    eco: 16 new, 0 resized, 0 moved, 0 removed cells, 32 nets to reroute
    eco capture before, fast: setup 2.355 ns, hold -0.203 ns
    eco capture repaired, fast: setup 2.352 ns, hold 0.050 ns
    eco: 35 new, 0 resized, 0 moved, 0 removed cells, 70 nets to reroute
    eco open round 1: clk_core_htree_n2_net loses its wire
    eco: 0 router violations, 0 antenna violations, no open net among 40679, clock cells unchanged

Run of record
-------------

In ``signoff_rebuild_6`` (commit c6ee5c0) the three sessions ran on the extraction of ``10_route.odb`` in the order shift, capture, func (flow logs ``eco_shift.log``, ``eco_capture.log``, ``eco.log``)::

    eco shift before, fast: setup 6.360 ns, hold -0.021 ns
    eco shift repaired, fast: setup 6.360 ns, hold 0.052 ns
    eco: 17 new, 0 resized, 0 moved, 0 removed cells, 34 nets to reroute
    eco capture before, fast: setup 2.260 ns, hold -0.306 ns
    eco capture repaired, fast: setup 2.258 ns, hold 0.054 ns
    eco: 67 new, 0 resized, 0 moved, 0 removed cells, 133 nets to reroute
    eco func before, fast: setup 2.261 ns, hold -0.018 ns
    eco func repaired, fast: setup 2.261 ns, hold 0.054 ns
    eco: 27 new, 1 resized, 0 moved, 0 removed cells, 56 nets to reroute
    eco: 0 router violations, 0 antenna violations, no open net among 40697, clock cells unchanged
    eco func after, slow: setup 0.326 ns, hold 0.173 ns
    eco func after, fast: setup 2.257 ns, hold 0.051 ns

Each session's router rerouted a few clock nets around its changes (four trunk nets of clk_core's H-tree in shift, one trunk and two leaf nets in capture, one leaf net in func), with no open net and the clock cells unchanged. The func session upsized one buffer for a capacitance miss and left one miss behind ``u_regs.wdata_q[11]`` (a flop, which the ECO does not resize) to sign-off.

Sign-off on the same database (``signoff_rebuild_6``, sign-off's own extraction) reads hold at the fast corner as +0.071 ns in func and capture (``u_correlate.corr_rd_addr_r[4]`` to ``u_acc_r_b`` A_ADDR[4]) and +0.056 ns in shift (``test_si[5]`` to the SCD pin of ``u_correlate.g_lane[11].u_lane.low[4]``), against +0.070 and +0.039 ns in release 1.0. Every mode is above the flow's 0.05 ns hold margin at every corner; setup is +0.308 ns in func and capture (``crv_ready``, now the worst path because of the port budgets, runs/port_budgets.rst) and +3.436 ns in shift. The shift path of release 1.0 (``u_accumulate.row_ack`` to ``u_input.u_sync_ack.stage1``) is no longer the worst.

Limits: the margin at sign-off is 6 ps in shift, since the ECO's own extraction and sign-off's differ by a few ps at the fast corner; the ECO's stated margin is reached on its own extraction (+0.052 ns in shift) and held at sign-off, but not with room to spare.

Port budgets against the outside trees
======================================

Cause
-----

The requirements build the readout's and the packer's clock trees to 2.7 ns of insertion and base the I/O budgets on that. Release 1.0's SDC counted every port budget from a reference register at the block's own mean arrival, which was 2.262 ns on clk_core and 2.434 ns on clk_rd at the slow corner (views insertion report, ``signoff_rebuild_4``), and doc/integration.rst left the difference to the top. The packer then captures the stream outputs about 0.44 ns after the block's reference edge at the slow corner, and every stream output loses that much of its signed-off hold slack; on the input side ``pix_*`` lose about 0.27 ns and ``crv_ready`` about 0.44 ns of setup budget.

Fix
---

The SDC (constraints/pdaf_top.sdc, ``outside_insertion``, ``pdaf_outside_lag``) takes the outside trees' latest insertion as 2.70, 1.73 and 1.13 ns at the slow, typical and fast corners (the requirements' figure, scaled as the block's clk_core tree scales; doc/specification.rst, Port budgets). At each loaded corner the lag is the outside figure less the reference register's late clock arrival, never negative and zero before the tree. The input maximum of ``pix_*``, ``crv_ready`` and the register inputs grows by the lag, and the output minimum of ``crv_*``, ``reg_ack`` and ``reg_rdata`` becomes the negative lag. In capture the register port is driven by the tester on scan_clk and keeps its budgets. The repair stages read the same SDC, so the flow's hold repair now pays the lag at the outputs. The flow's global-route and shift-hold stages estimate parasitics before they read the SDC, since a lag taken from the placement's estimate was about 1 ns too large (a trial at global route showed -0.171 ns setup on ``crv_ready`` from it).

``make port-slack`` (scripts/port_slack.sh, scripts/port_slack.tcl) reports the worst setup and hold slack of each port group in func and capture at each corner, one mode and corner a session with that corner's extraction.

Before and after, sign-off's extraction
---------------------------------------

``release_1_0_rebuild`` rebuilt release 1.0 from a fresh clone of b28ed0b (``make signoff``, see ``table.rst``). ``scripts/port_slack.sh`` read its final database with its sign-off's extraction (``build/signoff/parasitics``) once with release 1.0's SDC (A) and once with release 1.1's (B); C is the same script on ``signoff_rebuild_6``'s final database with that run's sign-off extraction. Func mode, worst slack of each group in ns:

================  =======  ========  ========  ========  ========  ========  ========
group             corner   setup A   setup B   setup C   hold A    hold B    hold C
================  =======  ========  ========  ========  ========  ========  ========
``pix_inputs``    slow     +2.804    +2.505    +2.549    +0.614    +0.614    +0.606
                  typ      +3.370    +3.153    +3.173    +0.357    +0.357    +0.352
                  fast     +3.678    +3.563    +3.574    +0.212    +0.212    +0.210
``crv_ready``     slow     +0.812    +0.362    +0.308    +0.719    +0.719    +0.720
                  typ      +2.038    +1.751    +1.720    +0.431    +0.431    +0.434
                  fast     +2.727    +2.578    +2.559    +0.267    +0.267    +0.271
``crv_outputs``   slow     +3.039    +3.039    +1.708    +0.518    +0.068    +1.236
                  typ      +3.426    +3.426    +2.602    +0.302    +0.015    +0.750
                  fast     +3.637    +3.637    +3.084    +0.186    +0.037    +0.537
``reg_inputs``    slow     +9.368    +8.827    +8.919    +1.143    +1.143    +1.123
                  typ      +10.161   +9.788    +9.856    +0.672    +0.672    +0.662
                  fast     +10.588   +10.382   +10.433   +0.436    +0.436    +0.416
``reg_outputs``   slow     +10.458   +10.458   +9.267    +0.447    -0.094    +1.093
                  typ      +10.808   +10.808   +10.062   +0.280    -0.093    +0.616
                  fast     +11.020   +11.020   +10.500   +0.171    -0.035    +0.424
================  =======  ========  ========  ========  ========  ========  ========

Every figure of A and B that ``release_1_1_trial`` had read on ``signoff_rebuild_4``'s own database (stream hold +0.186 and +0.037 ns at the fast corner, ``reg_ack`` hold +0.447 and -0.094 ns at the slow corner, ``crv_ready`` setup +0.812 and +0.362 ns) is the same here to the last digit, so the rebuild repeats release 1.0.

A to B is the cause: on release 1.0's layout, with the outside trees at their stated figures, the stream outputs would have kept 37 ps of hold at the fast corner, with nothing for the top tree's own skew, ``reg_ack`` would have missed hold at every corner (-0.094, -0.093 and -0.035 ns), and ``crv_ready`` would have kept 0.362 ns of its 0.812 ns of setup at the slow corner. The pixel inputs lose 0.30 ns of setup at the slow corner, the lag of clk_rd, and keep 2.5 ns.

After
-----

The run of record ``signoff_rebuild_6`` (commit c6ee5c0) repaired against the release 1.1 SDC from the clock tree on. Its hand-off SDC carries the slow corner's lag: 0.484 ns on clk_core (``crv_ready`` maximum 4.684 ns, ``crv_*`` minimum -0.484 ns), 0.267 ns on clk_rd (``pix_*`` maximum 4.067 ns) and 0.452 ns on clk_reg. ``scripts/port_slack.sh`` on its final database with sign-off's extraction (``build/signoff/parasitics``), func mode (ns)::

    mode     corner group           setup (port)               hold (port)
    func     slow  pix_inputs      2.549 pix_tag[0]          0.606 pix_data[15]
    func     slow  crv_ready       0.308 crv_ready           0.720 crv_ready
    func     slow  crv_outputs     1.708 crv_data[18]        1.236 crv_data[31]
    func     slow  reg_inputs      8.919 reg_wdata[16]       1.123 reg_addr[4]
    func     slow  reg_outputs     9.267 reg_rdata[28]       1.093 reg_rdata[7]
    func     typ   pix_inputs      3.173 pix_tag[0]          0.352 pix_data[15]
    func     typ   crv_ready       1.720 crv_ready           0.434 crv_ready
    func     typ   crv_outputs     2.602 crv_data[18]        0.750 crv_data[31]
    func     typ   reg_inputs      9.856 reg_wdata[16]       0.662 reg_addr[4]
    func     typ   reg_outputs    10.062 reg_rdata[28]       0.616 reg_rdata[7]
    func     fast  pix_inputs      3.574 pix_tag[0]          0.210 pix_data[15]
    func     fast  crv_ready       2.559 crv_ready           0.271 crv_ready
    func     fast  crv_outputs     3.084 crv_data[18]        0.537 crv_data[31]
    func     fast  reg_inputs     10.433 reg_wdata[16]       0.416 reg_addr[4]
    func     fast  reg_outputs    10.500 reg_rdata[28]       0.424 reg_rdata[7]

Capture gives the same figures on the stream and pixel ports within 6 ps, and larger ones on the register port, which runs on scan_clk there. The same script on the flow's extraction (``make port-slack`` in the run's own checks) gave figures within 64 ps of these (``reg_outputs`` hold at the fast corner, 0.360 ns on the flow's extraction).

Every port group now has positive setup and hold slack at every corner with each outside tree at its stated figure. The stream outputs keep 0.537 ns of hold at the fast corner and 1.236 ns at the slow corner beyond the lag, which leaves the top's own skew between its trees a margin; ``reg_ack`` and ``reg_rdata`` keep 0.424 ns at the fast corner. The price is on setup: ``crv_ready`` to ``u_stream.crv_data[23]`` is now the block's worst setup path, +0.308 ns at the slow corner in func and capture (sign-off's slack check), against +0.399 ns on an internal path in release 1.0. Sign-off's own extraction gives the same port figures as its slack check (setup +0.30783 ns on ``crv_ready``, output hold +1.0925 ns on ``reg_rdata[7]`` at the slow corner).

Before and after, the flow's extraction
---------------------------------------

The same databases with the flow's extraction (``6_final_CORNER.spef``): A and B as above; C is ``make port-slack`` in ``signoff_rebuild_6``'s own checks. Func mode, ns:

================  =======  ========  ========  ========  ========  ========  ========
group             corner   setup A   setup B   setup C   hold A    hold B    hold C
================  =======  ========  ========  ========  ========  ========  ========
``pix_inputs``    slow     +2.804    +2.506    +2.550    +0.611    +0.611    +0.603
                  typ      +3.370    +3.153    +3.173    +0.357    +0.357    +0.352
                  fast     +3.687    +3.550    +3.565    +0.219    +0.219    +0.216
``crv_ready``     slow     +0.816    +0.374    +0.321    +0.717    +0.717    +0.719
                  typ      +2.038    +1.751    +1.720    +0.431    +0.431    +0.434
                  fast     +2.746    +2.558    +2.539    +0.272    +0.272    +0.276
``crv_outputs``   slow     +3.041    +3.041    +1.711    +0.518    +0.076    +1.244
                  typ      +3.426    +3.426    +2.602    +0.302    +0.015    +0.750
                  fast     +3.647    +3.647    +3.098    +0.182    -0.006    +0.490
``reg_inputs``    slow     +9.385    +8.838    +8.936    +1.126    +1.126    +1.109
                  typ      +10.161   +9.788    +9.856    +0.672    +0.672    +0.662
                  fast     +10.590   +10.347   +10.390   +0.450    +0.450    +0.437
``reg_outputs``   slow     +10.444   +10.444   +9.254    +0.462    -0.085    +1.103
                  typ      +10.808   +10.808   +10.062   +0.280    -0.093    +0.616
                  fast     +11.036   +11.036   +10.525   +0.164    -0.079    +0.360
================  =======  ========  ========  ========  ========  ========  ========

On this extraction release 1.0's stream outputs would have missed hold by 6 ps at the fast corner (B). B to C is the fix, on either extraction: the flow repaired the output hold against the lag (the stream outputs gain 0.50 ns at the fast corner, ``reg_ack`` about 0.45 ns), at a cost of 0.5 to 1.3 ns of output setup, which had 3 ns and more to spare, and the inputs keep their setup within 0.1 ns of B. Capture gives the same stream and pixel figures within 6 ps in both builds. The flow's extraction reads the fast-corner hold lower than sign-off's, by about the 40 to 65 ps that the two extractions differ by at the fast corner (on ``signoff_rebuild_6``'s database the largest difference was 64 ps).

What the figures rest on: the outside trees' typical and fast figures are the requirements' 2.7 ns scaled by the block's own clk_core tree (doc/specification.rst, Port budgets), not stated by the readout or the packer; each outside tree is assumed to arrive no earlier than the block's mean arrival (the input minimum and the output maximum still count from that mean); and the sequencer's clk_reg tree is assumed to be built to 2.7 ns as well, which the requirements do not state.

Port budgets against the outside trees
======================================

Cause
-----

The requirements build the readout's and the packer's clock trees to 2.7 ns of insertion and base the I/O budgets on that. Release 1.0's SDC counted every port budget from a reference register at the block's own mean arrival, which was 2.262 ns on clk_core and 2.434 ns on clk_rd at the slow corner (views insertion report, ``signoff_rebuild_4``), and doc/integration.rst left the difference to the top. The packer then captures the stream outputs about 0.44 ns after the block's reference edge at the slow corner, and every stream output loses that much of its signed-off hold slack; on the input side ``pix_*`` lose about 0.27 ns and ``crv_ready`` about 0.44 ns of setup budget.

Fix
---

The SDC (constraints/pdaf_top.sdc, ``outside_insertion``, ``pdaf_outside_lag``) takes the outside trees' latest insertion as 2.70, 1.73 and 1.13 ns at the slow, typical and fast corners (the requirements' figure, scaled as the block's clk_core tree scales; doc/specification.rst, Port budgets). At each loaded corner the lag is the outside figure less the reference register's late clock arrival, never negative and zero before the tree. The input maximum of ``pix_*``, ``crv_ready`` and the register inputs grows by the lag, and the output minimum of ``crv_*``, ``reg_ack`` and ``reg_rdata`` becomes the negative lag. In capture the register port is driven by the tester on scan_clk and keeps its budgets. The repair stages read the same SDC, so the flow's hold repair now pays the lag at the outputs. The flow's global-route and shift-hold stages estimate parasitics before they read the SDC, since a lag taken from the placement's estimate was about 1 ns too large (a trial at global route showed -0.171 ns setup on ``crv_ready`` from it).

``make port-slack`` (scripts/port_slack.sh, scripts/port_slack.tcl) reports the worst setup and hold slack of each port group in func and capture at each corner, one mode and corner a session with that corner's extraction.

Before
------

Release 1.0's final database (``signoff_rebuild_4``) with sign-off's extraction, read by ``scripts/port_slack.sh`` once with the release 1.0 SDC and once with the release 1.1 SDC (the report files were not kept; these lines were copied from them):

==========================  ======================  =====================
port group, check, corner   release 1.0 SDC (ns)    release 1.1 SDC (ns)
==========================  ======================  =====================
``crv_*`` hold, fast        +0.186                  +0.037
``crv_*`` hold, slow        not copied              +0.068
``reg_ack`` hold, slow      +0.447                  -0.094
``reg_ack`` hold, typical   not copied              -0.093
``reg_ack`` hold, fast      not copied              -0.035
``crv_ready`` setup, slow   +0.812                  +0.362
==========================  ======================  =====================

So on the 1.0 layout the stream outputs would have kept 37 ps of hold at the fast corner against a packer tree at the stated figure, with nothing for the top tree's own skew, and ``reg_ack`` would have missed hold at every corner against a sequencer tree at 2.7 ns.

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

What the figures rest on: the outside trees' typical and fast figures are the requirements' 2.7 ns scaled by the block's own clk_core tree (doc/specification.rst, Port budgets), not stated by the readout or the packer; each outside tree is assumed to arrive no earlier than the block's mean arrival (the input minimum and the output maximum still count from that mean); and the sequencer's clk_reg tree is assumed to be built to 2.7 ns as well, which the requirements do not state.

mend_trial_1: first layout of the mended RTL
============================================

Commit c532520 (the RTL of d9bd9e9, flow and constraints of release 3.0), built with ``make finish views`` from an empty build in the working tree (11:35 to 12:50, 4 threads to detailed placement and 8 after). Sign-off ran every logic, layout and timing check but DRC and LVS (``signoff run --only size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``), and the bench's checks were left to the run of record.

=============================  ========  ========  =========  ========  ==========
stage                          WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC count
=============================  ========  ========  =========  ========  ==========
global route, repaired         +0.032    0.000     +0.100     0         not run
ECO func, flow extraction      +0.235    0.000     -0.220     0         0 (router)
sign-off, part                 +0.205    0.000     +0.084     0         not run
=============================  ========  ========  =========  ========  ==========

Synthesis gave 40,251 cells against release 3.0's 40,025: the crossed read value, the register port's two new gates and the core's settle counter. The ECO's fast hold figure is ``reg_rdata[17]`` in the flow's two-corner session, which reads the output ports without the outside trees' lag by corner. ``make port-slack`` on the same database gave that port +0.112 ns of hold at the fast corner, and sign-off's slack check passed.

Sign-off passed 18 checks and failed two::

    FAIL  electrical   22 of 28 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_regs.reg_rdata[10]$_DFFE_PN0P_/Q 336.8 fF (at most 300)
    FAIL  clocks       24 of 27 items passed
        fail slew/func/typ_1p20V_25C: 155.22 ps (at most 150), u_accumulate.held_index[0]$_DFFE_PN0P_/CLK; 2 of 5603 pins over
    figures: synth_cells=40251 power_mw=14.533 period_ns=8 setup_slack_ns=0.2053 hold_slack_ns=0.083975

The crossings check passed 13 of 13, with the configuration and row flag waivers under their new reasons (``qualified/u_regs.cfg_band_rows``, 39 crossings, and ``qualified/u_input.row_req_data``, 204). The check judges the structure only and leaves the data's stability to the reasons.

Causes
------

The clock slew miss is ``clk_leaf_1_101``, a ``sg13g2_buf_4`` behind the accumulator's word-register gate. The tree builder split that gate's registers into groups of eight by count, and ``held_index[0]`` at y = 1,144 um landed in a group whose other seven flops lie near y = 300 um. The net carries 0.11 pF of wire. Groups wider than 400 um were already halved on clk_rd and clk_reg but not behind clk_core's gates.

The capacitance miss is the scan link from ``u_regs.reg_rdata[10]`` at the east edge to ``u_regs.state[4]`` at x = 1,017 um. On the route stage's extraction it read 237 fF, under the ECO's 20% margin, so neither repair_design nor the driver fix touched it. The func session's hold repair then put ``hold15824`` on the net, and the reroute took it to 337 fF after every repair had run.

Fixes (commit 20233b2)
----------------------

- ``flow/cts.tcl`` adds the nets behind clk_core's gates to the heads whose bottom groups are halved until each spans at most 400 um.
- ``flow/eco.tcl`` gains an electrical step, run as a last session on the func session's result (``10_3_func.odb`` and its extraction), which applies the driver fix alone and routes those nets again. Run on this build's ``11_eco.odb`` it put one ``sg13g2_buf_4`` beside ``u_regs.reg_rdata[10]``, routed two nets with no violation, and left no slew or capacitance miss on the flow's extraction, with slack unchanged (setup +0.214 ns, slow).

Own checks on this database, all passed: ``occ-netlist-sim`` (480 sequences, 0 violations), ``reset-sim``, ``flow-check-floorplan`` (52.9%), ``flow-check-spares`` (230 um), ``chain-sim`` (8 chains, 1,099 shift cycles), ``views-check`` and ``port-slack`` (worst setup ``crv_ready``, +0.213 ns at the slow corner in capture, worst hold ``reg_rdata[17]``, +0.112 ns at the fast corner). The clock report, reset clear arcs and OCC timed simulation were not run on this build.

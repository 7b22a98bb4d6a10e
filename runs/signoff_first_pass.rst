First full sign-off
===================

``signoff run signoff/pdaf_top.toml`` ran once end to end on the first routed block: ``6_final.odb`` and ``6_final.gds`` written by ``make finish`` from ``10_route.odb`` (the detailed route of ``route_finish.rst``). The run took 48 minutes, most of it in DRC with the extra rules. Its verdict was ``SIGNOFF FAIL``.

Results
-------

=============  =======  =============================================================
check          result   figure or first failing item
=============  =======  =============================================================
lock           pass
design         pass
bench          pass     row_cycles 1,029, band_cycles 1,096, band_latency_cycles 2,410
coverage       pass     lines 100%, branches 99.75% (the bench's own run)
mutants        pass     30 of 30 and 19 of 20 caught
gatesim        fail     every run on the synthesised netlist from the third random start (see below)
size           pass     30,850 of 62,000 planned cells
equiv          pass     with test_se at 0
rtl            pass     with test_se at 0
structure      pass
crossings      pass     13 of 13
placement      pass
macros         pass
grid           pass
routing        pass     no router marker, open or short
antenna        pass
power          pass     20.26 mW on the workload run
ir             pass     0.08% on VDD, 0.05% on VSS (limit 3%)
drc            pass     main and extra rules, density not checked
lvs            pass     macros as the kit's black boxes
corners        pass
parasitics     pass
slack          fail     setup -0.535 ns in func and capture (3 endpoints), hold -1.888 ns in shift
clocks         fail     the OCC flops' raw clocks, a clock slew at the typical corner, one scan-port skew
electrical     fail     macro input slew, two capacitances, fanout of the clock ports
sdc            pass
constrained    pass
exceptions     pass
goals          pass
record         error    no row in runs/signoff.csv yet
=============  =======  =============================================================

Gate simulation
---------------

Every run on the synthesised netlist failed in the same way from the third random start::

    fail synth/test=workload: fails from seed3: BENCH FAIL 13.3 ns [workload] reg_ack without a pending request

At 13.3 ns the register domain's reset had not yet passed its synchroniser, so a random start state could still raise ``reg_ack``. The bench judged the port before any reset had acted, which the gate simulation's rules forbid. The bench now starts the register-port rules once the reset has held for three clk_reg cycles, and the specification says that a reset takes hold at the third clock edge. ``signoff run --only design,bench,gatesim`` then passed 22 of 22 (synthesised and final netlists, three random starts and all ones).

Setup
-----

::

    fail setup/func/slow_1p08V_125C: -0.53495 ns (at least 0), u_accumulate.rdata_l_b[2]$_DFF_PN0_/Q to u_acc_l_a.u_macro/A_DIN[19]; 3 of 11539 endpoints miss, by 1.091 ns in all

These are the read-add-write paths of the accumulator: registered read data through the 24-bit adder and the write mux to the macro data pins, which sit at the south edge while the adder is placed in the centre. The flow's ECO (``make eco``) repaired them to +0.192 ns, but its incremental route left the clock trunk's first net partly unrouted, and a sign-off run on that database failed parasitics and antenna::

    fail slow_1p08V_125C: 1 of 39278 loaded nets have no or partial parasitics (unrouted or open?): clk_core_htree_n0_net
    fail nets: 2 nets break an antenna rule: clk_core_htree_n0_net on TopMetal1 at clk_core_htree_n03/A (ratio 257.63, at most 200.00), net6870 on Metal3 at u_acc_l_b.u_macro/A_DIN[31] (ratio 382.92, at most 200.00)

So ``make finish`` reads the routed database again, and the ECO stays out of the chain until its reroute keeps the trunk whole.

Shift mode
----------

::

    fail hold/shift/slow_1p08V_125C: -1.8877 ns (at least 0), u_regs.gain_word[31]$_DFFE_PP_/Q to u_gain.u_macro/A_DIN[31]; 84 of 11452 endpoints miss, by 94.39 ns in all
    fail output_hold/shift/slow_1p08V_125C: -0.22218 ns (at least 0), u_regs.gain_word[43]$_DFFE_PP_/Q to test_so[7]; 1 of 8 endpoints miss
    fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.3031 ns (at most 1.2), u_regs.gain_word[43]$_DFFE_PP_/CLK at 1.106, mean 2.41

In shift every domain runs on scan_clk. The clk_reg tree is about 1.3 ns shorter than the clk_core tree, so the held gain word reaches the gain table's data pins early against the core's clock, and the flow repaired hold in func alone. The next pass repairs hold in shift too.

Clocks and electrical
---------------------

::

    fail tree/func: clk_core, clk_rd: drives 11 registers with no tree between
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clk_core 12 (at most 8), clk_rd 12 (at most 8)
    fail slew/func/slow_1p08V_125C: 12 pins over; worst u_gain.u_macro/A_ADDR[7] 0.9765 ns (at most 0.5952)

The OCC's own flops sit on the raw clock port with no buffer, as the tree builder left them, which also gives each clock port 12 loads. The macro pins' slew misses came after detailed routing, where no repair ran.

Own checks on the same database
-------------------------------

==============================  ======  ====================================================================================================
script                          result  figure
==============================  ======  ====================================================================================================
``make clock-report``           pass    clk_core 2.080 to 2.614 ns, skew 0.534 ns; clk_rd 2.250 to 2.347 ns, skew 0.097 ns (func, slow, OCV)
``make chain-sim``              pass    eight chains of 838, 838, 839, 838, 838, 839, 278 and 232 flops
``make flow-check-floorplan``   pass    51.1% utilisation, macros R0/MX, pins on their sides, no signal above TopMetal1
``make occ-sim``                pass    1,152 captures on each OCC output, no violation
``make reset-sim``              pass    no X or Z on a control output after reset
==============================  ======  ====================================================================================================

The floorplan check failed at first on the routed database, because it asked a routed wire for a box list, and after that fix it broke every chain at the hold delay cells. It now reads wires through the decoder and follows delay cells. The chain simulation, which shifts real patterns, passed before and after.

Not run or not checked
----------------------

DRC density rules were not checked. The CTS, global route and detailed route of this block started from an earlier detailed placement than the one that ``make`` now builds (the SDC changed after the tree was built), so a clean ``make signoff`` builds a slightly different layout. The gate simulation on this database was rerun after the bench fix, the rest of the checks were not.

Hold at the SRAM pins, shift-mode hold, clock port buffers
==========================================================

What stopped the rebuild
------------------------

The rebuild in ``rebuild_global_route.rst`` stopped at the global-route gate with -0.283 ns of setup. Its worst path, read on ``9_global_route_unmet.odb`` with placement parasitics at the slow corner, ran from ``u_accumulate.rdata_l_a[1]`` through the accumulator's adder to ``u_acc_l_a.u_macro/A_DIN[23]``, and held four hold-repair delay cells in series::

     1    0.048    0.321    1.118    4.650 ^ hold13724/X (sg13g2_dlygate4sd3_1)
     1    0.004    0.061    0.608    7.244 ^ hold13641/X (sg13g2_dlygate4sd3_1)
     1    0.005    0.068    0.622   10.335 ^ hold13703/X (sg13g2_dlygate4sd3_1)
     1    0.005    0.066    0.645   11.075 v hold13704/X (sg13g2_dlygate4sd3_1)

3.0 ns of delay cells on a path that had 1.915 ns of setup slack and +0.236 ns of hold slack before any repair (``8_1_tree.odb``, the tree before repair). The SRAMs ask for 0.5 to 1.05 ns of hold on A_DIN at the slow corner (their Liberty's ``hold_rising`` tables), and other bits of the same adder fell short by up to 0.128 ns; the stock hold repair put its cells on the carry nets that those bits share with bit 23, so bit 23's long path paid for its neighbours' short ones. The clock-tree stage's repair had inserted 717 such cells, on placement parasitics, until setup read about zero; global routing then took the rest.

The same session showed the read side: ``u_acc_l_b.u_macro`` A_DOUT to ``u_accumulate.rdata_l_b[24]`` has 6.885 ns of clock-to-output at the slow corner and +0.410 ns of slack, so clocking the macros later to ease their hold was no remedy.

What changed (flow/stage.tcl, cts.tcl, hold_shift.tcl, global_route.tcl)
-------------------------------------------------------------------------

- Each SRAM input pin that is short of the hold margin (0.1 ns) gets a delay cell of its own, placed at the pin and driving that pin alone, in rounds until none is short; a pin whose setup slack would fall under 1.0 ns is left to the stock repair. The stock repair then takes the registers, with ``-setup_margin 0.6`` in the clock-tree stage (the loss from placement to global-route parasitics) and 0.1 at global route.
- A stage in shift mode, a session of its own after the clock-tree stage, does the same for the gain table's inputs from clk_reg and repairs the registers' scan paths into SCD and the paths that are crossings in func. Sign-off had read -1.888 ns of hold there.
- clk_reg is padded to 2.4 ns of insertion, as clk_rd is to 2.45, so that in test scan_clk reaches its registers near the time it reaches clk_core's.
- Each raw clock port (clk_core, clk_rd, clk_reg, scan_clk) drives one buffer beside its pin; the OCC's eleven registers on each raw clock hang on two buffers below it.
- The floorplan takes the outline of the RTL freeze, a 2,296 x 1,540 um die; the trial below ran on 2,296 x 1,537 um, before the height was set to give that die exactly.

The trial (full flow from the floorplan, 4 threads to placement and 8 after, ``make global-route``)
---------------------------------------------------------------------------------------------------

Tool lines, clock-tree stage::

    clk_core: port buffer drives 1 clock cells and 2 register groups of 11 registers
    cts macro hold round 0: worst -0.735 ns, 200 delay cells, 0 pins left for lack of setup slack
    cts macro hold round 3: worst -0.039 ns, 141 delay cells, 0 pins left for lack of setup slack
    [INFO RSZ-0032] Inserted 508 hold buffers.
    worst slack max 0.150
    worst slack min 0.100

Shift-mode stage (this trial ran before the stage gained the registers' repair; that part was run on the same database afterwards and brought shift hold from -0.214 to +0.101 ns with 54 buffers)::

    shift macro hold round 0: worst -1.033 ns, 54 delay cells, 0 pins left for lack of setup slack
    shift macro hold round 5: worst -0.009 ns, 51 delay cells, 0 pins left for lack of setup slack

Global route::

    == global route
    worst slack max -0.764
    worst slack min -0.390
    global_route macro hold round 2: worst -0.113 ns, 89 delay cells, 7 pins left for lack of setup slack
    [INFO RSZ-0032] Inserted 29 hold buffers.
    == global route, repaired
    worst slack max 0.215
    worst slack min 0.029
    clk_core sinks  5038  min 2.143  mean 2.409  max 2.692  skew 0.550 ns
    global route: setup WNS 0.215 ns, hold WNS 0.029 ns

Figures before and after, at global route after repair: setup -0.283 to +0.215 ns, TNS -0.610 to 0.000 ns, hold -0.028 to +0.029 ns, no overflow, standard-cell area 673,925 um2. The gate (-0.2 ns setup, -0.1 ns hold) now passes.

Still to watch: clk_core's latest register sits at 2.692 ns at global route, 8 ps under the 2.7 ns target; the first pass gained 0.07 ns from global route to the routed block.

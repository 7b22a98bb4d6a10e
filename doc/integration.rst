Integration
===========

``pdaf_top`` is delivered as one flat hard block of 2,296 x 1,540 um in IHP SG13G2. It is routed on Metal1 to TopMetal1 and leaves TopMetal2 to the die grid. Its signal pins sit on three edges (Metal3 on the west and east, Metal2 on the south), and VDD and VSS come in on TopMetal1 straps that the die grid joins from above. The pixel input faces the column readout on the west, the curve stream and the register port face the embedded-data packer and the sensor sequencer on the east, and clk_core, scan_clk and the test ports come in from the south. Function, ports and registers are described in :doc:`specification` and :doc:`interface`.

Figures come from the run of record of release 1.1, ``signoff_rebuild_6`` (``make signoff`` from a clean checkout of commit c6ee5c0, recorded in ``runs/signoff_rebuild_6.rst``), and from the views that its ``make views`` wrote. Pin positions, supply shapes and macro positions were read off the views of the previous run of record, ``signoff_rebuild_2``; the floorplan script fixes them, and the two builds share the floorplan.

Placement
---------

The block is placed in R0 with its origin on the die's Metal2 and Metal3 track grid (0.48 um in x, 0.42 um in y from the block's lower-left corner), since the signal pins lie on that grid. Mirroring keeps the supply straps upright and the pin layers in their preferred direction, but it moves the pin edges. A rotation by 90 degrees is not possible, because the TopMetal1 straps would then run parallel to the die grid on TopMetal2.

The core spans (10.08, 11.34) to (2,285.76, 1,527.12) um. The eight SRAM macros form two rows along the north and south edges and a column on the west, with their signal pins facing the logic. Positions are those of the views on the signoff_rebuild_2 database, and the floorplan script fixes them for all runs.

=====  ========================================  ===================  ===============================================================================
row    x (um)                                    y (um)               macros (orientation)
=====  ========================================  ===================  ===============================================================================
north  10.1 to 1,589.0 and 1,869.1 to 2,285.8    1,335.8 to 1,527.1   ``u_acc_r_a``, ``u_acc_r_b`` (R0), and ``u_curve`` (R0) at the east end
south  328.5 to 1,113.0 and 1,183.0 to 1,967.5   11.3 to 202.7        ``u_acc_l_a``, ``u_acc_l_b`` (MX), 70 um apart about the die's x centre
west   10.1 to 794.6                             409.7 to 1,210.6     ``u_gain`` (R0), ``u_rowbuf_l`` (MX), ``u_rowbuf_r`` (R0), from south to north
=====  ========================================  ===================  ===============================================================================

The 150 um channel between ``u_rowbuf_l`` and ``u_rowbuf_r`` (y 840.8 to 990.8 um) holds the pixel pins, clk_rd and its OCC. The gap in the south row holds clk_core, its OCC and the central test pins.

The abstract obstructs Metal1 to TopMetal1 over x 0 to 2,296 um and y 0 to 1,527.75 um, so the top places no cells and routes no signals across the block. The strip above y = 1,527.75 um up to the north edge holds nothing of the block. TopMetal2 is not obstructed and is kept for the die grid. The top reaches each pin from outside its edge on the pin's layer, and it keeps routing channels open along the pin spans of the next table. The north edge has no pins.

Pins
----

Pin shapes are 0.20 x 0.72 um and reach 0.72 um into the block. Spans are pin centres in um from the block's lower-left corner (views on the signoff_rebuild_2 database).

==========  ======  =====  =====================  ==========================================================================================
edge        layer   count  span (um)              pins
==========  ======  =====  =====================  ==========================================================================================
west        Metal3  52     y 852.2 to 959.3       ``pix_data[47:0]``, ``pix_tag[1:0]``, ``pix_valid``, ``rst_rd_n``
west        Metal3  1      y 915.6                ``clk_rd``
east        Metal3  35     y 1,167.2 to 1,238.6   ``crv_valid``, ``crv_data[31:0]``, ``crv_last``, ``crv_ready``
east        Metal3  79     y 113.0 to 709.4       ``reg_req``, ``reg_write``, ``reg_addr[9:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``, ``rst_reg_n``, ``clk_reg`` (y 575.0)
south       Metal2  6      x 1,144.3 to 1,153.9   ``test_occ_core``, ``test_mode``, ``clk_core`` (x 1,148.2), ``test_se``, ``scan_clk``, ``rst_core_n``, from west to east
south-west  Metal2  8      x 30.7 to 47.5         ``test_si`` and ``test_so`` of chains 0, 1, 2 and 6
south-west  Metal2  1      x 316.3                ``test_occ_rd``
south-east  Metal2  8      x 1,979.5 to 1,996.3   ``test_si`` and ``test_so`` of chains 3, 4, 5 and 7
==========  ======  =====  =====================  ==========================================================================================

Power
-----

VDD and VSS are pins on TopMetal1 only. Each is a set of 23 vertical straps, 4 um wide, on a 100 um pitch, in pairs with VSS at x = 36 + 100k um and VDD at x = 52 + 100k um (k = 0 to 22). They run from y = 10.7 to 1,527.8 um and carry the block's Metal5 straps and Metal1 rails through stacked vias. The pair at x 1,136 to 1,156 um lies over the gap of the south row and is the only grid feed for the rows in that gap. There is no ring and no supply pin on a lower layer.

The die grid joins the block on TopMetal2, whose straps run west to east across the block and drop TopVia2 onto the TopMetal1 straps they cross. The block's static drop limit of 3% per rail is counted from its TopMetal1 pins, and the die grid's drop to those pins comes on top.

====================  ======================  ==================
figure                value                   run
====================  ======================  ==================
static IR drop        0.05% VDD, 0.07% VSS    signoff_rebuild_4
power, workload run   20.52 mW                signoff_rebuild_4
====================  ======================  ==================

Clocks
------

Each raw clock port drives a single buffer beside its pin. clk_core and clk_rd then pass through their OCC (``u_occ_core``, ``u_occ_rd``) at the root of the tree, and clk_reg through a plain clock mux that takes scan_clk in test. The clocks are asynchronous to each other.

==========  ===========  ========================  ==================================
port        period (ns)  source                    reaches
==========  ===========  ========================  ==================================
clk_core    8.0          logic-die PLL             core logic and macros, behind ``u_occ_core``
clk_rd      8.333        readout timing generator  input channel, behind ``u_occ_rd``
clk_reg     20           sensor sequencer          register port
scan_clk    40           test controller           all three domains in test
==========  ===========  ========================  ==================================

Insertion is measured from the port to the flops and macro clock pins behind each OCC, with 5% OCV, leaving out the OCC's flops on the raw clock. The limits are 2.7 ns on clk_core and clk_rd in func and capture at the slow corner, and a skew of 0.6 ns within a domain. clk_rd is built with delay at its root to between 2.2 and 2.7 ns. Figures are in ns, as min, mean and max with the skew in parentheses.

========  ========  ===============================  ===============================  ===============================
domain    clock     func, slow, 5% OCV               func, fast, 5% OCV               shift, slow (scan_clk)
========  ========  ===============================  ===============================  ===============================
clk_core  clk_core  2.133, 2.223, 2.375 (0.242)      0.772, 0.819, 0.877 (0.105)      2.141, 2.231, 2.383 (0.242)
clk_rd    clk_rd    2.456, 2.516, 2.688 (0.232)      0.885, 0.908, 0.957 (0.072)      2.485, 2.545, 2.717 (0.232)
clk_reg   clk_reg   1.955, 2.080, 2.159 (0.204)      0.703, 0.753, 0.778 (0.075)      1.995, 2.120, 2.199 (0.204)
========  ========  ===============================  ===============================  ===============================

These are the flops' figures from the views' insertion report of signoff_rebuild_14, the run of record of release 3.1, on the flow's extraction, which lists each macro clock pin beside them (clk_core's macros at 2.153 to 2.361 ns, slow). In capture they differ from func by 0.004 ns at most, and clk_reg's domain then captures on scan_clk. The project's own clock report on the same database, on sign-off's extraction with flops and macro pins together, gives clk_core 2.126 to 2.371 ns and clk_rd 2.439 to 2.688 ns, so the 2.7 ns limit holds by 0.012 ns at clk_rd's latest pin (``u_input.frame_count[3]``).

The readout launches ``pix_*`` on a clk_rd tree built to 2.7 ns of insertion at the slow corner, and the packer's clk_core tree is built to the same 2.7 ns. The block's budgets already allow for that (see below), so the top needs no hold or setup repair on these ports as long as its trees keep to the figures stated there.

Port budgets
------------

Each budget is a ``set_input_delay`` or ``set_output_delay`` against the mean arrival of its clock at the block's registers. The hand-off SDC writes this as ``-reference_pin`` on the register clock pin nearest the mean at all three corners.

The outside trees arrive later than that reference, so the SDC adds their lag where it tightens a budget. The block assumes these latest insertions of the outside trees, from the clock port of the top to the outside register, with 5% OCV:

=========  ==========================================================  ==========
corner     readout (clk_rd), packer (clk_core), sequencer (clk_reg)    assumption
=========  ==========================================================  ==========
slow       2.70 ns                                                     requirements
typical    1.73 ns                                                     scaled as the block's clk_core tree
fast       1.13 ns                                                     scaled as the block's clk_core tree
=========  ==========================================================  ==========

The register port has no figure in the requirements, and the block assumes the same tree for the sequencer's clk_reg. Each outside tree must also arrive no earlier than the block's mean arrival of the same clock (the views' insertion report gives it per corner), because the input minimum and the output maximum keep counting from that mean. The lag is the outside figure less the reference register's late clock edge at each corner. In the hand-off SDC of signoff_rebuild_6 it is 0.484 ns on clk_core, 0.267 ns on clk_rd and 0.452 ns on clk_reg (the slow corner's); at the fast corner, 1.13 ns less the views' fast means gives about 0.21 to 0.30 ns. Sign-off reads the SDC at one corner at a time and gets each corner's own lag. The hand-off SDC is written with all three corners loaded, so it carries the slow corner's lag, the largest, at every corner.

Values are max and min in ns, where "+ lag" and "- lag" mark the budgets that the lag tightens. "Held" means ``set_case_analysis 0``, which leaves the port untimed in that mode.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - ports
     - func
     - capture
     - shift
   * - ``pix_valid``, ``pix_tag``, ``pix_data`` (in)
     - clk_rd, 3.8 + lag / 0.0
     - clk_rd, 3.8 + lag / 0.0
     - held
   * - ``crv_ready`` (in)
     - clk_core, 4.2 + lag / 0.0
     - clk_core, 4.2 + lag / 0.0
     - held
   * - ``crv_valid``, ``crv_data``, ``crv_last`` (out)
     - clk_core, 4.2 / 0.0 - lag
     - clk_core, 4.2 / 0.0 - lag
     - scan_clk, 16.0 / 0.0, false path
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` (in)
     - clk_reg, 8.0 + lag / 0.0
     - scan_clk, 8.0 / 0.0
     - held
   * - ``reg_ack``, ``reg_rdata`` (out)
     - clk_reg, 8.0 / 0.0 - lag
     - scan_clk, 8.0 / 0.0
     - scan_clk, 16.0 / 0.0, false path
   * - ``test_si[7:0]`` (in)
     - held
     - held
     - scan_clk, 16.0 / 0.0
   * - ``test_so[5:0]``, ``test_so[6]``, ``test_so[7]`` (out)
     - clk_core, clk_rd and clk_reg, 16.0 / 0.0, false path
     - as func, with ``test_so[7]`` on scan_clk and timed
     - scan_clk, 16.0 / 0.0
   * - resets and ``test_occ_*`` (in)
     - asynchronous, 7.5 ns max from the port inside the block, hold cut
     - as func
     - as func
   * - ``test_mode``, ``test_se``
     - held at 0 and 0
     - held at 1 and 0
     - held at 1 and 1
   * - idle clock port
     - ``scan_clk`` held
     - ``clk_reg`` held
     - ``clk_reg`` held

Inputs are assumed to be driven by ``sg13g2_buf_4`` and outputs to see 20 fF. A weaker driver or a larger load at the top changes the port timing, and the top then times those ports itself. Reference pins are chosen from the layout and change with each run:

==========  =============  ======================================================
clock       modes          reference pin (views of signoff_rebuild_6)
==========  =============  ======================================================
clk_rd      func, capture  ``u_input.rb_wr_data_l[21]$_DFFE_PN0P_/CLK``
clk_core    func, capture  ``u_correlate.g_lane[28].u_lane.tap[22]$_DFF_PN0_/CLK``
clk_reg     func           ``u_rst_reg.stage2$_DFF_P_/CLK``
scan_clk    capture        ``u_rst_reg.stage2$_DFF_P_/CLK``
scan_clk    shift          ``u_correlate.g_lane[15].u_lane.snapshot[19]$_DFFE_PN0P_/CLK``
==========  =============  ======================================================

Resets
------

Each domain has an active-low reset of its own (``rst_core_n``, ``rst_rd_n``, ``rst_reg_n``). The block takes each one through a two-flop synchroniser on the domain's clock at assertion as well as release, so the top may assert and release a reset at any time without a synchroniser in front. Each reset must be held low for at least 320 ns (16 clk_reg cycles), and the clocks keep running during it. A domain accepts no transfer from the third rising edge of its clock after its reset falls, and each port samples its inputs again from the third rising edge of its clock after its reset rises. After ``rst_rd_n`` the input uses PD rows once its close request has completed, about 16 clk_rd cycles after the release when the core is idle. A PD row that starts earlier is dropped and counted, and its frame-start flag is kept. One domain may be reset alone, with the effects given in :doc:`specification`.

In ``test_mode`` the synchronisers are bypassed and each reset pin reaches its flops directly. The tester then changes a reset only while scan_clk is stopped.

Test
----

All flops are scan flops except the OCC's flops on the raw clocks. The modes are set by two pins:

=========  ===========  =========  ================================================
mode       test_mode    test_se    clocks
=========  ===========  =========  ================================================
func       0            0          functional clocks
shift      1            1          all scan flops on scan_clk
capture    1            0          two functional pulses in the domain whose ``test_occ_*`` is set, one scan_clk pulse for clk_reg
=========  ===========  =========  ================================================

Inside each OCC, ``test_mode`` and ``test_se`` are synchronised to the functional clock, and the mux select follows the clock gate by one cycle, so the select changes only while the gate is closed. The tester keeps to these rules:

1. clk_core and clk_rd run throughout test, and ``test_mode`` changes only while ``test_se`` is low.
2. scan_clk is low from before ``test_se`` rises until at least eight clk_core cycles after it.
3. After shifting, scan_clk stops low and ``test_se`` falls. scan_clk stays low until at least eight functional cycles after the second capture pulse.
4. ``test_occ_core`` or ``test_occ_rd`` is set before ``test_se`` falls, for one domain at a time. Its OCC gives two full-width pulses at the functional period once its synchronised ``test_se`` has fallen.
5. The clk_reg domain captures on one scan_clk pulse, which ends before ``test_se`` rises again for the unload.

``test_mode`` and ``test_se`` are held constant in each mode of the SDC, so no path from them is timed. The quiet scan_clk of rules 2 and 3 gives ``test_se`` its time to settle at the scan flops and both OCCs.

The eight chains stay within their domain and do not end on a synchroniser's first stage. Lengths are those that ``make chain-sim`` shifted through the final database of signoff_rebuild_6. The 52 spare scan flops (``spare_g*_10``, see :doc:`specification`, Spare cells) are on no chain; their scan enable is tied low.

=======  ========  =====  ==========
chain    domain    flops  ports
=======  ========  =====  ==========
0        clk_core  838    south-west
1, 2     clk_core  839    south-west
3        clk_core  838    south-east
4, 5     clk_core  839    south-east
6        clk_rd    278    south-west
7        clk_reg   232    south-east
=======  ========  =====  ==========

Views
-----

``make views`` takes the final database as it stands and writes each view in a separate OpenROAD session, failing on a crash or a timeout. ``make views-check`` then compares the views with the database.

Release 1.3 is handed off in the same way: ``make eco-views`` writes the same set of views from release 1.3's database into ``build/saturate/flow/views``, with its own manifest, and ``make eco-views-check`` checks them. The change uses 17 spare gates and reroutes 43 nets inside the block, beside the input counters and in spare groups 13, 19 and 45, on Metal1 to Metal3 only. Pins, supply shapes, macros, cells, the outline, the clock tree and every layer from Via3 up are those of release 1.1, so the figures on this page hold for both releases, and the top can take release 1.3's views in place of release 1.1's without other changes. Release 1.2 is superseded and is not built on main.

=================================  ==============================================================================  ========================================
view                               made by                                                                         left out
=================================  ==============================================================================  ========================================
``pdaf_top.gds``                   copy of the finish stage's GDS, cells' and SRAMs' GDS merged by KLayout
``pdaf_top.lef``                   ``write_abstract_lef -bloat_occupied_layers``                                    internal shapes, under the obstruction
``pdaf_top_<mode>_<corner>.lib``   ``write_timing_model`` on the mode's SDC less ``set_driving_cell``, one corner   OCV derates
                                   a session, propagated clocks, the corner's SPEF
``pdaf_top.v``                     copy of the finish netlist                                                      fill, decap and antenna cells, supplies
``pdaf_top_<corner>.spef``         the flow's extraction at nominal RC, scaled by 1.11 (slow) and 0.89 (fast)      sign-off's separate extraction
``pdaf_top_<mode>.sdc``            ``constraints/flatten_mode.tcl``, the project's SDC replayed in the mode         any ``source``
                                   and written command by command with its comments
``pdaf_top_clocks.rpt``            ``flow/views_clocks.tcl``, three modes at the slow and fast corners, 5% OCV     the OCC's flops on the raw clocks
``manifest.txt``                   ``scripts/views_manifest.sh``, digests of the views and the database, commit
                                   and OpenROAD version
=================================  ==============================================================================  ========================================

The modes are func, shift and capture, and the corners slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The SRAM macros are timed with the PDK's Liberty at each corner, whose fast corner is at -55 C. Each model is written in a session with one corner loaded, because with several corners loaded the fast model would get the slow clock-to-output. The SDC's driving cell is left out of the models, or the top's driver on a clock port would be counted twice.

When the top uses the views, it has to supply a few things:

- The Liberty models carry no OCV, since ``write_timing_model`` sets the derates aside. The top applies its derates to the block as well.
- The models hold the clock tree as clock-tree-path arcs. With ideal clocks the timer takes that path off the arcs, so the top times the block with propagated clocks. The min clock-tree arc comes from the OCC's flops on the raw clock.
- The check compares, in each mode and corner, one setup arc and one or two hold arcs of inputs, and one max and one or two min clock-to-output arcs, within 2%. Other arcs are not compared. An output's model has one clock-to-output arc, from its longest path, so the min arc that the top reads can be a few ps later than the block's shortest path (up to 4.4 ps on ``reg_ack`` in signoff_rebuild_6).
- Each SDC is self-contained and reads back to the same constraints as the project's SDC. Its reference pins name cells of this netlist.

=============================================  ===================================================  =======================================
check                                          result                                               run
=============================================  ===================================================  =======================================
files, GDS, LEF size and pins (192 of 192)     pass                                                 signoff_rebuild_6
SDC read alone against the project's SDC       pass in all three modes                              signoff_rebuild_6
Liberty against the block, 96 arcs             pass, worst 0.15%                                     signoff_rebuild_6
=============================================  ===================================================  =======================================

State of the block
------------------

The views come from the run of record of release 3.1, signoff_rebuild_14, which passed every check of the sign-off command, the lock check among them, and every own check of the project (runs/signoff_rebuild_14.rst):

=========================================  ====================================================  ==================
figure                                     value                                                 run
=========================================  ====================================================  ==================
clk_core period                            8.0 ns (125 MHz)                                      signoff_rebuild_14
setup slack, all modes, slow corner        +0.216 ns                                             signoff_rebuild_14
hold slack, all modes, fast                +0.091 ns (shift)                                     signoff_rebuild_14
power on the workload                      14.53 mW                                              signoff_rebuild_14
spare cells                                990 in 66 groups (``spare_g*``)                       signoff_rebuild_14
=========================================  ====================================================  ==================

With the outside trees at the figures of Port budgets, every port group has positive setup and hold slack at every corner on the flow's extraction (``make port-slack``): ``crv_ready`` keeps +0.229 ns of setup at the slow corner and +0.122 ns of hold at the fast corner, and the stream outputs +0.424 ns of hold at the fast corner. That margin is what the top's own skew between its trees and the block's reference may use; the top needs no repair on these ports while its trees keep to the stated figures and arrive no earlier than the block's mean.

Spare cells for a metal-only change are named ``spare_gNN_REGION_*``: each group has two inverters, two NAND2, a NOR2, an AND2, an XOR2, a MUX2, an A21OI, a BUF_4, a scan flop and its tie cells, with inputs tied and outputs open (doc/specification.rst, Spare cells). A change that uses one removes its tie connection, wires it in the metal layers, and must rerun sign-off; a spare flop put to use joins its domain's scan chain in the same change.

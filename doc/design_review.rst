Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and worked from the requirements and the plan alone. Each finding below has a concrete failing case. The fix is in the specification, and the last column names the bench run, script or flow run that covers it. Bench runs are named by their plusargs (see ``design.json``).

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A band closed only on ``BAND_ROWS`` or at the next frame start. With ``BAND_ROWS`` = 16 and 40 PD rows in a frame, rows 33 to 40 waited for the next PD frame, at least 3,150 cycles against the 2,800-cycle latency limit.
     - serious
     - ``FRAME_ROWS`` register. The input flags the frame's last PD row in its request and the core closes the band there.
     - bench ``+test=frames`` (40 rows, bands of 16, 16 and 8, each band's latency checked)
   * - R2
     - A frame start travelled only inside its own row's request, so a short, dropped or reset frame-start row let the open band absorb rows of the next frame.
     - serious
     - Sticky frame-start flag from the row's first beat, sent with the next request. The core closes the open band before adding that row. After ``rst_rd_n`` the input sends a close request.
     - bench ``+test=frames`` (a short frame-start row, and ``rst_rd_n`` during a frame-start row)
   * - R3
     - Only the clk_reg enable guarded gain writes. A disable at word 100 of a row followed by a gain write scaled the remaining 412 words with new gains.
     - serious
     - The core performs a gain write only while its own synchronised enable is low and no row is in progress. The row in flight finishes on disable.
     - bench ``+test=gains`` (disable mid-row, gain write at once, band checked with the old gains)
   * - R4
     - Zero right bins beyond the row ends moved the minima of windows 0 and 7 (bins near 16,000, 3% texture, true disparity -6, window 0 found +13).
     - serious
     - Right bins beyond the ends repeat the end bin.
     - model self-test (both fills compared); bench ``+test=disparity`` (all eight minima at shifts -6, +11 and -16)
   * - R5
     - The skew budget was counted twice: a 0.3 ns macro lead on top of 0.56 ns between gated and free leaves gave 0.86 ns against 0.6 ns.
     - serious
     - No macro lead. Each clock gate sits at its regional tap in place of a buffer level, and free branches are built to the same depth.
     - insertion and skew report of the first clock-tree run (``make clock-report``)
   * - R6
     - A drive-1 clock gate and three buffer levels to 880 flops take 0.95 to 1.06 ns at the slow corner against a leaf budget of 0.8 ns.
     - serious
     - Budget 0.65 ns port and OCC, 0.95 ns trunk, 1.0 ns leaf, 0.1 ns reserve, with the gate in place of a buffer level.
     - insertion report of the first clock-tree run, func and capture at the slow corner
   * - R7
     - A window sum reaches 1.07e9 (30 bits) at 255 rows, so one word could not hold the minimum and its 5-bit shift.
     - minor
     - Two minimum words per window, 272 words a band, 273 on the stream.
     - model self-test; bench ``+test=disparity`` (``BAND_ROWS`` = 255, right phase dark)
   * - R8
     - A core reset between the snapshot load and the acknowledge cleared the snapshot under a valid acknowledge.
     - minor
     - Snapshot data registers have no functional reset, and a pending request is not loaded again after the reset.
     - bench ``+test=resets_registers`` (``rst_core_n`` in each cycle of a status read)
   * - R9
     - ``test_se`` rising 10 ns after ``test_mode``, before the synchronised enable had closed the gate, switched the raw mux select in mid-pulse.
     - minor
     - The mux select comes from the synchronised ``test_mode`` and ``test_se``, one cycle behind the gate.
     - OCC simulation (``make occ-sim``), case with ``test_se`` one cycle after ``test_mode``
   * - R10
     - The OCC's own flops sit on the raw clock at about 0.2 ns against 2.4 ns behind the OCC and would set the domain skew.
     - minor
     - Skew and insertion are measured over the sinks behind each OCC by the project's own script.
     - ``make clock-report``, seen to fail once on a bad input
   * - R11
     - At 16 lanes a band takes 2,211 cycles against one PD row every 2,014 cycles, so one-row bands fall behind.
     - minor
     - At 16 lanes ``BAND_ROWS`` must be at least 2. The design has 32 lanes.
     - none at 32 lanes; stated in the specification

Raised and not changed
~~~~~~~~~~~~~~~~~~~~~~

The cell ceiling of 62,000 was read as a doubling of the 31,000-cell estimate. It is a ceiling on the synthesised netlist, set at twice the estimate because synthesis settings alone move the count by half. The outline is held separately by the utilisation target and fixed at RTL freeze, so a larger netlist cannot widen the die.

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``FRAME_ROWS`` = 8 and ``BAND_ROWS`` = 8. Row 8 of the last PD frame has 1,023 beats and is discarded, so no request carries the last-row flag and the seven-row band waits for the next image frame.
     - serious
     - When the frame's last row is dropped or discarded the input sends a close request, held until the handshake is free.
     - bench ``+test=frames`` (last row discarded, and dropped)
   * - S2
     - The clk_reg domain captures on a scan_clk pulse and ``test_se`` rises while that pulse is still high. The OCC select swings back to scan_clk in mid-pulse, and the core and readout flops see a runt edge.
     - serious
     - Tester rule: scan_clk is low from before ``test_se`` rises until eight cycles of the slower functional clock after it.
     - OCC simulation, return to shift at swept phases (the runt without the rule is shown as a demonstration)
   * - S3
     - The end of a row was not defined. Ending a row at the next tag delays the last request by the blanking time, and ending it at any gap splits a row.
     - serious
     - A row ends at the first cycle with ``pix_valid`` low or another tag, and ``pix_valid`` stays high throughout a row.
     - bench ``+test=malformed`` (blanking after the last row, one-cycle gap)
   * - S4
     - The gain-write decision was taken in clk_reg on a synchronised busy level, which can be two cycles stale while a row starts.
     - serious
     - The decision is taken in clk_core, against the core's own synchronised enable and its row state.
     - bench ``+test=gains`` (gain write as a row starts after a disable, nine timings)
   * - S5
     - Pixel inputs were signed off against a short clk_rd tree, while the readout builds its own to 2.7 ns. An input path can pass sign-off and fail on the die by the difference.
     - serious
     - The clk_rd tree is built with delay at its root to an insertion of 2.2 to 2.7 ns at the pixel registers.
     - insertion report of the clock-tree run (``make clock-report``)
   * - S6
     - An asynchronous core reset changes the gain table's address and enable pins between clock edges during a read, which can disturb stored gains that nothing reloads.
     - serious
     - Every reset is asserted as well as released through its synchroniser, so macro pins change only after a clock edge. The clear arcs from each synchroniser to every macro's enable and address pins are timed for setup at the next edge and hold at the launching edge. Gains survive a core reset.
     - bench ``+test=gains`` (a band after a core reset uses the gains loaded before it); ``make reset-clear`` (see below), which passes in the runs of record signoff_rebuild_4 and signoff_rebuild_6

Findings of the release 1.0 review
----------------------------------

Release 1.0 (commit b28ed0b, run of record signoff_rebuild_4) was reviewed against the requirements before release 1.1, which adds spare cells and closes these findings. Each fix is recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The packer clocks its stream flops 2.7 - 2.262 = 0.438 ns after the block's mean clk_core arrival at the slow corner, while ``crv_*`` were signed off with a 0.0 ns minimum output delay against that mean. Stream hold at the fast corner was +0.181 ns against a difference of about 0.165 ns, and ``reg_ack`` hold at the slow corner would have been -0.094 ns against a 2.7 ns sequencer tree.
     - serious
     - The SDC adds the outside trees' lag (2.70, 1.73 and 1.13 ns at the slow, typical and fast corners) to the input maximum and takes it from the output minimum, per corner. The flow repairs the output hold that this shows.
     - sign-off's output hold and setup items in every mode and corner; ``make port-slack`` (``runs/port_budgets.rst``). In signoff_rebuild_6 every port group is positive at every corner: stream output hold +0.537 ns fast, ``reg_rdata`` +0.424 ns fast, ``crv_ready`` setup +0.308 ns slow
   * - V2
     - Hold in shift at the fast corner was +0.039 ns (``u_accumulate.row_ack`` to ``u_input.u_sync_ack.stage1``), below the flow's 0.05 ns margin, because the ECO repaired func alone.
     - moderate
     - The ECO repairs hold in shift and in capture first, one session each, then func, each with setup guarded.
     - sign-off's hold items in shift and capture (``runs/eco_test_modes.rst``). In signoff_rebuild_6 hold at the fast corner is +0.056 ns in shift and +0.071 ns in func and capture
   * - V3
     - The OCC simulation of the final netlist ran at zero delay, so it showed the pulse count but not the pulse width or a glitch at a mode change.
     - moderate
     - A second netlist simulation of the OCCs and the clock cells behind them with OpenSTA's SDF at the slow and fast corners, which measures each pulse's high and low time.
     - ``make occ-timed-sim`` (``runs/occ_timed.rst``). It failed on release 1.0's database (clk_rd A_CLK low phase 4.036 ns against 4.0415 at the slow corner); the clock-tree stage now runs clk_rd's largest root delay cell on the inverted clock, and signoff_rebuild_6 passes at both corners, narrowest phase 4.105 ns
   * - V4
     - The views check compared setup arcs only, while the top relies on the models' hold side at the ports.
     - moderate
     - One input hold arc and one min clock-to-output arc per mode and corner are compared as well, within 2%.
     - ``make views-check`` (``runs/views_check_edges.rst``): 96 of 96 arcs within 0.15% in signoff_rebuild_6

Findings of the release 1.1 review
----------------------------------

Release 1.1 (run of record signoff_rebuild_6, built from commit c6ee5c0) was reviewed before release 1.2, the first functional change after the base layers.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The README named c6ee5c0 as release 1.1, but a clean rebuild of c6ee5c0 fails the record check, because its ``runs/signoff.csv`` is release 1.0's.
     - moderate
     - Each release is named by the first commit that rebuilds to SIGNOFF PASS, with the commit that the run of record built beside it: release 1.1 is 13df518 (built from c6ee5c0), release 1.0 is ebc71fa (built from b28ed0b).
     - :doc:`release_notes`; ``release_1_0_rebuild`` showed the failing case on b28ed0b and the pass on ebc71fa
   * - W2
     - Shift hold at sign-off is +0.056 ns, 6 ps above the flow's 0.05 ns margin, because the flow's extraction and sign-off's differ by a few ps at the fast corner.
     - minor
     - Release 1.1's flow stays frozen, so the figure stays listed as a weakness. Release 1.2's change repairs nothing: no changed path comes near the margin, and sign-off's own hold figures are judged on the change's database.
     - sign-off's hold items of ``signoff/pdaf_top_saturate.toml`` in every mode; ``scripts/change_timing.sh`` (changed paths before and after, every mode at both corners)
   * - W3
     - Ten spare groups stand in the compensator's region against two by share, four of them within 60 um of each other.
     - minor
     - The spare placement of release 1.1 stays as it is. Release 1.2's record says how far the used spares lay from the counters and whether the spread served.
     - ``runs/release_1_2_change.rst``

Reset clear arcs at the macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

RTL simulation cannot show a disturbed macro, so the fix for S6 is checked by timing. When a synchronised reset is asserted or released, the flops it clears change just after a clock edge, and the change travels through their clear arcs (RESET_B to Q) to the macro pins. The timer leaves these arcs out unless asked. ``make reset-clear`` (scripts/reset_clear_timing.tcl) turns them on and times every path from the second stage of ``u_rst_core``, ``u_rst_rd`` and ``u_rst_reg`` in func mode with 5% OCV. A macro is not disturbed if its enable pins (MEN, WEN, REN) and address pins hold through the hold window of the launching edge and settle before the setup window of the next edge. Hold is judged at the fast corner and setup at the slow corner, on every port of every macro, including the read port B of the two row buffers. Each corner runs in an OpenROAD session of its own with its own SPEF, because with several corners loaded the fast view is given slow delays. The flops without a reset are judged as well, as the specification's reset rule asks.

The write data is not judged. While the write enable is inactive at an edge the macro ignores its data, so the data's figure is given beside its write enable's, and the enable is judged. The check fails on a judged slack below zero (or below ``PDAF_RESET_MARGIN``), on a missing database, SPEF or session result, on a driver with loads but no parasitics, and on any line of a corner session that it cannot read.

The figures below are from the run of record of release 1.1, signoff_rebuild_6 (``make reset-clear`` on its 6_final.odb with 6_final_slow.spef and 6_final_fast.spef); runs/signoff_rebuild_4.rst has release 1.0's.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - pins
     - setup at the next edge, slow (ns)
     - hold at the launching edge, fast (ns)
     - worst pin (setup, hold)
   * - macro enables
     - +0.190
     - +0.736
     - ``u_acc_l_a`` A_REN, ``u_acc_l_b`` A_WEN
   * - macro addresses
     - +0.794
     - +0.692
     - ``u_gain`` A_ADDR[5], ``u_rowbuf_l`` A_ADDR[2]
   * - flops without a reset
     - +4.010
     - +0.358
     - ``u_snap_rd.u_sync_req.stage1`` D, ``u_rst_core.stage1`` SCD
   * - write data (not judged)
     - -1.816
     - +0.454
     - ``u_acc_l_a`` A_DIN[23] (its write enable +2.332), ``u_rowbuf_l`` A_DIN[26]

On the database of the previous run of record, signoff_rebuild_2, the same check failed on one gain-table address pin: ``u_gain`` A_ADDR[6] at -0.235 ns, on a path from ``u_rst_core`` through the clear arc of ``u_accumulate.row_start`` and the compensator's address select. The macro's Liberty asks for address setup only while A_MEN and a read or write enable are high, and the cleared compensator drove A_MEN low by the next edge with 1.933 ns to spare, so that late address was probably harmless. The address stays judged. On the placement of signoff_rebuild_4 every address meets it, the worst by 0.680 ns; which of that build's placement changes moved the path was not traced. The previous version of the check judged only the write enables, on a nominal extraction, and reported the write data at -2.274 ns.

Known weaknesses
~~~~~~~~~~~~~~~~

Mutant 107 of the mutants check, ``u_accumulate.u_req_sync.stage2 is never reset`` (rtl/pdaf_sync.sv:14), survives in the runs of record signoff_rebuild_2, signoff_rebuild_4 and signoff_rebuild_6 (30 of 30 and 19 of 20 caught), and no bench within the specification can catch it. Every ``pdaf_sync`` that has a reset takes its domain's reset, synchronised or (in the OCCs) straight from the port, and a reset port is held low for at least 320 ns while the clocks run. The first stage is held at 0, so the second stage takes that 0 at the first clock edge under reset, and the logic that reads it is held in reset over that edge as well. A synchronised domain reset, once seen, also lasts a whole cycle and is still low at the edge that ends it. The stage therefore reads 0 long before the release, with or without its own reset, and no port differs. Only a reset that begins and ends between two edges of a stopped clock could leave it at 1, which is possible only in ``test_mode``, where the reset synchroniser is bypassed and the OCC holds the domain clock, and the specification defines no reset behaviour there. A copy of the RTL was simulated in which the second stage of every ``pdaf_sync`` has no reset. All eleven bench runs passed on it. Requests in flight at a reset are covered by ``+test=resets_rows``, which resets in each cycle of a row request.

Findings of the release 1.2 review
----------------------------------

Release 1.2 (commit 8a83478, run of record signoff_rebuild_7) was reviewed before release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - The change stage took a spare only within a fixed 250 um of every pin it joined, a figure that no timing result set, and mapped only one- and two-gate patches onto spares. The discarded counter's 14-gate cube went to seven new cells, so release 1.2 is not metal-only.
     - major
     - The reach comes from the counters' setup budget less a stated margin (486 um), and a cube is mapped as a tree across several groups. New cells are not allowed, and the stage fails naming the gates needed against the spares in reach.
     - ``scripts/eco_map.py``, sign-off's ``frozen`` and ``goals`` of ``signoff/pdaf_top_saturate.toml``, ``scripts/change_timing.sh`` on the flow's and sign-off's extraction (runs/release_1_3_change.rst)
   * - X2
     - Every net whose pins changed lost its whole wire, so the 447 um old wire of ``_27462_`` moved TopMetal1 and TopVia1, and eleven masks changed.
     - major
     - Only the changed connections are routed, on Metal1 to Metal3, with every other wire held as special wiring in a scratch session. A net that gains a pin keeps its wire and gains a branch, a net that loses one loses only its branch.
     - ``[frozen]`` ``layers`` from Via3 up; the DEF comparison in runs/release_1_3_change.rst
   * - X3
     - The spares check did not check the tie nets' dont_touch after a change.
     - minor
     - The check counts the tie nets and fails on any that is not dont_touch.
     - ``make flow-check-spares``, seen failing with ``tests/cases/spares_tie_net_touchable.tcl``
   * - X4
     - The run of record of release 1.2 was put together from a build at one commit finished at another.
     - moderate
     - The run of record of release 1.3 is one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of one commit with an empty build.
     - runs/table.rst
   * - X5
     - The README was 29 kB with a section for each release.
     - minor
     - Release history, changes and rebuild steps moved to doc/release_notes.rst.
     - README.md

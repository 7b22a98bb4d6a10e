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
     - At 16 lanes a band takes 2,328 cycles against one PD row every 2,014 cycles, so one-row bands fall behind.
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

Findings of the release 1.3 review
----------------------------------

Release 1.3 (commit dab399b, run of record signoff_rebuild_8) was reviewed before release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Y1
     - The README was 18 kB, with a 31-row table and thirteen weaknesses of a paragraph each.
     - minor
     - Each weakness is one line in the README, and its detail is in doc/weaknesses.rst.
     - README.md
   * - Y2
     - The clock report, the reset clear arcs and the OCC simulation with delays read the flow's extraction scaled by 1.11 and 0.89, while insertion and skew are targets that only these scripts measure.
     - moderate
     - The three checks read sign-off's own SPEF of each corner, with no scaling, and run after the sign-off run inside ``make signoff``.
     - ``make clock-report``, ``make reset-clear`` and ``make occ-timed-sim`` in the run of record of release 2.0
   * - Y3
     - Shift-mode hold was 6 ps above the flow's 0.05 ns margin on sign-off's extraction.
     - moderate
     - Release 2.0 is judged against the margin on sign-off's extraction in every mode.
     - sign-off's ``slack`` and the hold table of the run of record of release 2.0
   * - Y4
     - Four spare groups added for reach stood within 60 um of each other in the compensator's region, each placed at the point nearest a farthest bin.
     - minor
     - A group added for reach goes to the placeable point within half of the planning reach of its bin that lies farthest from the groups so far, and 20 um of the reach are kept for later stages; the first version, which spread over the whole reach, left a logic cell 258 um from a group in signoff_rebuild_9 (runs/spares.rst).
     - ``make flow-check-spares`` and the spares stage's log in the run of record of release 2.0

Findings of the power plan's review
-----------------------------------

The power plan of release 2.0 was reviewed before its RTL changed, and each finding is in the plan (:doc:`specification`, Clock gating).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - ``crv_ready`` arrives within the cycle (4.2 ns input delay). A gate that replaced the stream word register's hold would overwrite a held word if opened ahead of a transfer, and would halve the stream rate (546 cycles a band) if opened after it.
     - major
     - The output register keeps its hold on ``crv_ready``. Its gate, ``u_stream.u_gate_words``, opens whenever the stream has a word to offer or one is being fetched, which covers every load, so it is closed only while the stream holds no band.
     - ``+test=backpressure`` and ``+test=workload`` (band latency and throughput figures); sign-off's gating checks on ``u_stream.u_gate_words`` in every mode and corner
   * - P2
     - Gated, the input unit's port registers would lose beat 0 of every PD row (1,023 beats, the row discarded), and its handshake flops would drop every second row on a missed release.
     - major
     - The input unit, its synchronisers and every other synchroniser stay on the free-running clock. clk_rd has no new gate.
     - ``+test=workload``, ``+test=frames`` and the ``+test=resets_*`` runs, which read ``ROWS_DROPPED`` and ``ROWS_DISCARDED`` against the model
   * - P3
     - The correlator's snapshot registers load and shift on 33 cycles of 128 behind the lane-group gates. A gate on load alone writes one word 32 times, and a gate of their own is a second level on branches that spend 0.95 of their 1.0 ns.
     - moderate
     - Not gated. The lane-group gates are open on 13% of the workload's cycles, so the saving would be under 0.4 mW (runs/power_breakdown.rst), against a second gate level on the latest branches.
     - ``+test=disparity`` and ``+test=workload``; the clock report per branch in the run of record
   * - P4
     - On clk_rd the latest pin is at 2.503 ns, and a gate level costs about 0.24 ns (2.74 ns).
     - major
     - No new gate on clk_rd.
     - ``make clock-report`` (clk_rd's latest pin in func and capture at the slow corner) in the run of record
   * - P5
     - Enabled on the compensation cadence alone, the gain table would never take a gain write made while the engine is disabled.
     - major
     - The gain table's enable is left as it was, on compensation reads and register-port writes, because its enables are already set only on access cycles.
     - ``+test=gains``

Findings of the gating plan's review
------------------------------------

The gating plan (:doc:`specification`, Clock gating, with the clocks, the OCC and the clock tree) was given with the requirements to two reviewers who had no part in it, one for function and one for the clock tree, timing and power. Each worked concrete cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or answer
     - covered by
   * - G1
     - A pipeline that drains after its enable's last term (the correlator's last minimum and curve write after the last read) would lose its tail if the gate closed with the reads.
     - risk
     - Holds. ``busy`` stays high until the band's last curve-memory write, and the write strobe itself stays on the free clock.
     - ``+test=workload``, ``+test=disparity``; fault ``tests/faults/band_gates_late.patch``
   * - G2
     - A register that loads on an event its gate's enable leaves out (a refused access, a read that crosses domains, an enable-rise clear, a self-clearing request) keeps its old value.
     - risk
     - Holds. Every gated register keeps its own load condition, and each gate's enable is the union of its registers' conditions (:doc:`specification`, Clock gating). ``reg_rdata`` loads at an access's start and when the handshake's acknowledge is seen, and the refused flag, the edge detectors and the requests stay on the free clock.
     - ``+test=registers``, ``+test=gains``, ``+test=resets_registers``; the mutants check
   * - G3
     - A stream word that arrives alone (the header, or a word after a stall) could meet a closed gate.
     - risk
     - Holds. The gate opens on ``next_valid``, which includes the read-data valid flag and the band start, and on ``fetched``.
     - ``+test=backpressure``, ``+test=workload``
   * - G4
     - A reset term from the raw reset port into a gate's latch would be an untimed path.
     - question
     - The term is the domain's synchronised reset, an ordinary timed path. In ``test_mode`` the synchroniser is bypassed, and the path from the reset port is timed with its input delay.
     - sign-off's ``slack`` (gating checks) and ``crossings``
   * - G5
     - One gate for registers in several places (the correlator's 333 flops) gives long leaf wires. A moved gate may land far from its registers.
     - risk
     - Found in the first trial: the clock tree stage put those branches' latest pins at 3.29 ns on placement parasitics. The correlator's band gate was split into three gates and the accumulator's into three, one for each place, and a moved gate is reported by the stage.
     - runs/power_recovery.rst; ``make clock-report`` in the run of record
   * - G6
     - Smaller leaf buffers and a drive-1 gate at a tap could push clk_core over 2.7 ns or a clock pin over 150 ps of slew.
     - risk
     - Measured, not assumed.
     - sign-off's ``clocks`` (clock-pin slew at typical, port skew) and ``make clock-report`` in the run of record
   * - G7
     - A clk_reg gate placed ahead of the root delay would put its registers 0.65 ns before the free ones and break the 0.6 ns skew.
     - question
     - The gates hang on the root net after the mux and the root delay, beside the head buffer, and their branches are padded to the latest with the head's.
     - ``make clock-report`` (clk_reg skew) in the run of record
   * - G8
     - Newly gated registers launch at other times into the gain table and the curve memory, so hold at the macros and in shift may need more cells.
     - risk
     - Expected. The flow repairs hold on every mode, and the added cells count in the power figure.
     - sign-off's ``slack`` at the fast corner in every mode; the hold cell count in runs/power_recovery.rst
   * - G9
     - By the plan's own figures the gates alone give 3.2 mW at best against the 3.13 mW needed, and some enables (``core_busy``) may be open for much of each row.
     - risk
     - The smaller leaf buffers are the second step, and each step's saving is measured on sign-off's instance table.
     - runs/power_breakdown.rst, runs/power_recovery.rst
   * - G10
     - ``test_se`` on every gate's test enable must be constant in each mode's constraints, or its 16 ns input delay would fail a clock-gating check.
     - holds
     - ``test_se`` is held by case analysis in every mode's SDC.
     - sign-off's ``sdc`` and ``slack``
   * - G11
     - The free-running claims for the input unit rest on insertion on clk_rd more than on the enable's timing: a latch gate's enable need only settle before its edge.
     - note
     - The specification gives both reasons.
     - :doc:`specification`, Clock gating

Two faults of the gating RTL were found by the bench before the plan's review. A gate that replaced its bank's hold condition failed ``+test=test_mode``, because ``test_se`` opens every gate and the bench steps the RTL on scan pulses in shift. A gate closed during reset left ``BAND_ROWS`` at 0 instead of 8 in ``+test=registers``, because a simulator applies an asynchronous clear only on an edge. Both are fixed as the plan states.

Mutants of the mutants check survive because of the new RTL, and doc/weaknesses.rst lists them: in the bench run a stuck-at-1 on the hold path of ``u_regs.gain_high[18]`` and ``close_band`` stuck at 1 as the load condition of ``u_accumulate.closed_end``, and in the run of record the same ``gain_high`` mutant, the test enable inverted at a gate's SCE (a gate held open changes power, not function) and ``u_correlate.left_bin`` never reset. Behind their gates those registers are clocked only in their gates' event cycles, so the mutated logic shows only in cycles the bench does not observe. The testbench is locked in this release, so a better test waits for it to be unlocked. The mutants check still passes (27 of 30 and 19 of 20 control in the run of record).

Findings of the release 2.0 review
----------------------------------

Release 2.0 (commit 0a2c3ae, run of record signoff_rebuild_11) was reviewed before release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The README had grown to 13 kB, with the make targets and the views list in it.
     - minor
     - The README keeps the design, one picture, the targets table, the open items one line each, the test command and the tools. The make targets and the views went to doc/build.rst.
     - README.md, doc/build.rst
   * - V2
     - ``crv_ready`` into the stream's FIFO and word registers was named as release 2.0's worst path, with about 3 ns of logic behind it.
     - risk
     - Measured on release 2.0's routed block at 8.0 ns it has +0.267 ns (9 cell arcs), and the failing classes are the multiplier select and the reset clear. The stream keeps its design, in which ``crv_ready`` only selects between next states computed from flops.
     - runs/speed_grade_paths.rst; sign-off's ``slack`` and ``make port-slack`` in the run of record
   * - V3
     - Mutants survive because of the gating RTL (``gain_high[18]``, the SCE inversion at ``u_gate_curve``, ``left_bin`` never reset) and mutant 109 at ``u_req_sync``.
     - known
     - Listed in doc/weaknesses.rst. The testbench stays locked in release 3.0, so their better tests wait for it.
     - sign-off's ``mutants`` in the run of record

Findings of the 125 MHz plan's review
-------------------------------------

The plan for the 125 MHz grade was reviewed before any change, and each finding is in the plan (:doc:`specification`, Core grade of 125 MHz).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - At 135 MHz the SRAM reads can't close: 6.885 ns of derated clock-to-output, 0.333 ns of scan-flop setup and 0.222 ns of uncertainty make 7.440 ns against 7.407 ns with no wire, and the accumulator has no idle cycle for a two-cycle read.
     - serious
     - The grade is 125 MHz, with the read registers at the pins. An early macro clock within the skew limit was allowed, and the first measurement showed it is not needed (reads at +0.232 ns and more).
     - runs/speed_grade_paths.rst; sign-off's ``slack`` in the run of record
   * - S2
     - An added stage in the row path always costs a row cycle: ``row_cycles`` restarts for every row, so 1,029 + 2 stages = 1,031 fails the bench and the goal.
     - serious
     - No stage is added. Every macro enable is computed a cycle early and registered, so each access keeps its cycle.
     - bench ``+test=workload`` (``bench_row_cycles``) in the run of record; the macro pin traces of ``scripts/macro_trace_compare.sh``
   * - S3
     - The reset clear arcs fail at the faster period, unseen by sign-off: +0.440 ns at ``u_acc_l_a`` A_REN at 8.474 ns is about -0.02 ns at 8.0 ns (measured -0.019 ns).
     - serious
     - Every macro enable comes from a flop that the reset clears, with nothing between it and the pin, and each reset net gets a designed buffer tree.
     - ``make reset-clear`` on release 2.0's block (runs/speed_grade_paths.rst) and on sign-off's extraction in the run of record

Findings of the 125 MHz change's review
---------------------------------------

The specification's section Core grade of 125 MHz was then given with the requirements and the plan to a reviewer who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - An enable flop loaded from next-state values takes a synchronised level's next value from the synchroniser's first stage. If that stage resolves late, the gain write's flop misses the edge while the acknowledge, which reads the second stage, rises, so a write is acknowledged and never made.
     - serious
     - The next-state expansion stops at synchroniser outputs. The gain write, which reads the synchronised request and enable, is made from its flops in the cycle after the decision, and the acknowledge rises with the write. A row start in the decision cycle or the next holds the write back.
     - bench ``+test=gains`` and ``+test=resets_registers`` (a reset in each half cycle of a gain write, the table then checked whole)
   * - C2
     - A ``rst_reg_n`` during a pending gain write would clear the index and word under a write that the core has already enabled, writing zeros into word 0.
     - serious
     - Already so in release 2.0: the word and index held for the core have no reset (``u_regs.u_gate_word``), so a pending write completes with its own index and word. The specification now says so.
     - bench ``+test=resets_registers``
   * - C3
     - If the curve memory's enable flops needed the next fetch decision, ``crv_ready`` would reach them through the FIFO occupancy, on a path from a port with +0.267 ns.
     - question
     - The stream's read request is a flop whose next state reads the credit count, a flop, and not ``crv_ready``, so the enable flops are loaded from flops alone.
     - sign-off's ``slack`` and ``make port-slack`` in the run of record
   * - C4
     - The plan's figure for the accumulator read (+0.410 ns at 8.474 ns) and the measured +0.321 ns at 8.0 ns disagree by 0.37 ns.
     - question
     - The plan's figure was an estimate. The measured path on sign-off's extraction, with the 5% derate on the macro arc, is in runs/speed_grade_paths.rst, and the run of record gives the class again.
     - ``make timing-classes`` in the run of record
   * - C5
     - The trace comparison would differ from the first row request if the two RTLs ran at different periods, it can't see C1 to C3, and the exclusion of A_WEN and A_REN is no longer built into the wrapper.
     - check
     - Both RTLs run at the same periods and seed, the gain write's one-cycle move is the only difference allowed, and an assertion on every single-port macro fails if A_WEN and A_REN are ever high together.
     - ``scripts/macro_trace_compare.sh``
   * - C6
     - Text that no longer held at 8.0 ns: the 118 MHz of the opening, the readout's lead over the compensator, the spacing of PD rows in core cycles (2,133, not about 2,000), the read budget, and where a reset tree's buffers are legalised.
     - minor
     - Corrected in the specification.
     - :doc:`specification`


Findings after release 3.0
--------------------------

Release 3.0's RTL and bench were found to break four rules of the interface and specification. Release 3.1 mends each at its cause, in one layout from RTL (:doc:`specification`, Resets and Enable and configuration).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - ``reg_rdata`` took a status read's value, or zero for a ``GAIN_HI`` commit, as soon as the synchronised acknowledge rose, two to four cycles before ``reg_ack``. Read data must hold until the next acknowledge.
     - serious
     - The crossed value waits in ``crossed_value`` and ``reg_rdata`` takes it at the edge that raises ``reg_ack``.
     - bench monitor on every clk_reg edge of every run and the directed case in ``+test=registers``; fault ``regs_rdata_before_ack``
   * - F2
     - After ``rst_core_n`` the enable and request synchronisers filled in the same cycle, and a request pending through the reset was taken before ``core_enable`` rose, then acknowledged and discarded with its frame-start flag. The whole PD frame was lost.
     - serious
     - The core takes no request until three edges after its reset, when the enable synchroniser has filled even if its first stage resolved late, and none while an enable rise is pending.
     - ``+test=resets_rows`` (320 ns and 10 us core resets over a frame-start row's request, at both clocks); fault ``accumulate_take_before_enable``
   * - F3
     - ``rst_rd_n`` cleared the row request's flags while the core could still take the request, and ``rst_reg_n`` cleared ``BAND_ROWS``, ``FRAME_ROWS`` and ``BLACK_LEVEL`` while a domain could be copying them. A clear inside a clk_core edge's window could leave the core's flops split, for example ``row_active`` set without ``row_start``, and the core hung.
     - serious
     - The flags have no reset and load only as ``row_req`` rises. The three settings take their reset values at the first clk_reg edge after the synchronised release. The two waivers' reasons now hold under each reset alone.
     - sign-off's ``crossings`` (structure, with the reasons); zero-delay simulation can't show the hang
   * - F4
     - No simulation ran clk_core at the requirements' 118 MHz, where clk_core is the slower clock and only the 16-word lead keeps the row buffer's reads ahead. A release at the first word read passed every check at 8.0 ns.
     - serious
     - The workload runs at 8.474 ns too, and the backpressure and reset runs at both clocks, with a row started as soon as a waiting request completes.
     - ``+test=backpressure +core_period_ns=8.0,8.474``; fault ``compensate_release_first_word``; control mutant 103 of release 3.0's draw is now caught

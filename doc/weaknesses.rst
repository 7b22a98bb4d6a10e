Known weaknesses
================

Releases 1.1, 1.3, 2.0, 3.0 and 3.1 of ``pdaf_top`` are signed off with the weaknesses below. None of them fails a check. Each is a limit of what a stage or a check shows. The change-stage weaknesses belong to the metal-only change stage, which stays in the tree outside the build and runs at commit 6d66602 (:doc:`specification`, Changes on the final database), and release 1.3 is the change that showed them (``runs/release_1_3_change.rst``). Three findings of releases 1.1 and 1.3 are addressed in release 2.0, and each of them says so. For releases 1.1 and 1.3 as signed off, all of them stand.

Change stage
------------

The change's tie nets are routed again whole
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare group's tie net runs its trunk on Metal2 over the inputs that it gives up, so its remaining pins are routed again inside the group rather than the net losing only its branches to those inputs. Release 1.3 routed eight tie nets again this way, on Metal1 to Metal3.

Stubs of held wire stay
~~~~~~~~~~~~~~~~~~~~~~~

Pruning stops at any shape on a held layer, so where a pruned branch met a shape from Via3 up, the shape stays. In release 1.3, ``_27482_`` and ``_27511_`` keep two dangling stubs each of their old Metal4 wire, with the Metal3 piece below each via, still on their own nets.

The router's violations on a branch's own anchor segment are passed by their place
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router reports violations between a new branch and its own net's anchor segment inside the gaps opened in that segment. The stage passes them by their place alone, inside the anchor segment that the splice restores. There were 17 in release 1.3's run of record, signoff_rebuild_8. The router's checker on the spliced database and sign-off's routing and DRC checks then found none.

A routing round after a checker violation was exercised only on a bad input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the splice the router's checker runs on the changed area, and a violation there leaves blockages for another routing round, up to three. The first round of release 1.3's run of record was clean, so a later round has been shown only by the exit status and the blockage file of a bad input, the first route's wires (``runs/release_1_3_change.rst``, Checks seen to fail). The stage has no fallback to Metal4 when Metal1 to Metal3 can't route, and it fails.

The change's comparison is simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/eco_compare.py`` checks its patches on random and targeted vectors, which is evidence only. Sign-off's equiv and rtl checks prove the result. The comparison handles register next states alone.

The reach and the tree's delay are estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reach and the delay of a spare tree are estimated from Liberty tables and averaged Metal2 and Metal3 RC, with a fixed load of five inputs. The changed paths are then timed on both extractions by ``scripts/change_timing.sh``, which is what is judged. In release 1.3 the reach was 486 um for a budget of 1.024 ns, and on sign-off's extraction the counters lost 0.380 ns of setup.

Verification
------------

Mutant 107 survives
~~~~~~~~~~~~~~~~~~~

Mutant 107 of the mutants check, ``u_accumulate.u_req_sync.stage2 is never reset`` (``rtl/pdaf_sync.sv``, line 14), survives, with 19 of 20 control mutants caught in signoff_rebuild_6 and again in signoff_rebuild_8. Only a reset between two edges of a stopped clock in ``test_mode``, where the specification defines no behaviour, could show it (:doc:`design_review`, Known weaknesses).

Mutants survive that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutants check draws its sample from the RTL. In release 3.1's draw the bench catches 27 of 30 mutants and 20 of 20 control mutants (bars 26 and 14), and three survive, each of them a survivor of release 3.0's draw under another number:

- mutant 3 holds ``start`` at 1 in ``add_b_next``, so the accumulator's bank B is read in cycles where no sum uses the data. No port shows it. The macro pin traces of ``scripts/macro_trace_compare.sh`` do (runs/macro_enables.rst), but that comparison is not part of sign-off's mutants check.
- mutant 9 inverts the test enable at ``u_correlate.u_gate_curve``'s SCE, which holds the gate open in func. That changes power, not function, since every register keeps its load condition.
- mutant 30 never resets ``u_correlate.left_bin``, which the sequencer loads at every band start before use.

Release 3.0's mutant 1 (a stuck hold path on ``u_regs.gain_high[18]``) is caught by ``+test=registers``, which reads ``GAIN_HI`` back after another write, and its control mutant 103 (the row buffer released at every word but the 16th) by ``+test=backpressure`` at 8.474 ns.

The crossing mends of release 3.1 rest on argument
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The row flags and the three configuration registers were given no asynchronous clear so that a reset of their own domain cannot change them while another domain samples them. Zero-delay simulation always resolves a clock edge cleanly, so no run shows the hang that the old clear could cause, and sign-off's crossings check judges only the structure and takes the data's stability from the waivers' reasons. The configuration's reason rests on the 320 ns minimum reset and on the domains' copy taking at most three of their cycles.

The 118 MHz row-start sweep is set by measurement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``+test=backpressure`` starts a PD row at clk_rd offsets around the moment a waiting row's request completes. The window was found on an instrumented copy of the RTL (first accepted offset 34 at 8.0 ns and 36 at 8.474 ns) and is written into the bench. A change of the core's timing moves it, and the run then fails on its own check that the sweep brackets the moment, rather than passing without the case.

The macro trace comparison is simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registered enables are shown to give release 2.0's macro accesses by comparing every macro input pin over the 12 bench runs with one seed, not by a proof. The gain write is compared against a patched release 2.0 that makes the same one-cycle move.

Fault (d) cuts a chain link chosen by name
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fault (d) of the faults check, ``broken_scan_chain`` (``tests/faults/break_scan_chain.tcl``), cuts one chain link in the detailed-placement database. The link is the first flop by name whose scan input comes from another flop's output.

Own checks
----------

The OCC simulation with delays covers the clock cells alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make occ-timed-sim`` covers the two OCCs, their fan-in and the clock cells to 94 sampled clock pins. Every other cell runs at zero delay, Icarus runs no timing checks, and wire delays are lumped per net (``runs/occ_timed.rst``).

The views check is not an independent analysis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-check`` compares OpenSTA's models with OpenSTA's timing of the same database, on listed ports only. The block side uses the same formula as the model writer, so hold is not checked against an independent analysis. A model's min clock-to-output arc comes from the output's longest path, up to 4.4 ps later than its shortest on ``reg_ack`` (``runs/views_check_edges.rst``).

The project's own timing figures rest on the flow's extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock report, the reset clear arcs and the OCC timed simulation rest on the flow's extraction scaled to the slow and fast corners' RC (1.11 and 0.89), not on sign-off's extraction.

**Addressed in release 2.0, see its run of record.** Release 2.0 moves these figures to sign-off's extraction.

Timing and budgets
------------------

Shift-mode hold is above the margin by 6 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Shift-mode hold is above the 0.05 ns margin at sign-off by 6 ps, at +0.056 ns from ``test_si[5]`` into a scan flop at the fast corner. The ECO reaches the margin on the flow's extraction, where the design's worst shift hold reads +0.051 ns, and sign-off's extraction differs by a few ps. Release 1.3's database has the same worst shift hold, on release 1.1's path (``runs/release_1_3_change.rst``).

**Addressed in release 2.0, see its run of record.** Release 2.0 must hold at least 0.05 ns on sign-off's extraction.

The outside trees' typical and fast figures are assumed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outside trees' typical and fast figures, 1.73 and 1.13 ns, are the requirements' 2.7 ns scaled as the block's own clk_core tree scales, and the register port's 2.7 ns is assumed. Neither is stated by the readout, the packer or the sequencer. Each outside tree is also assumed to arrive no earlier than the block's mean arrival, and the hand-off SDC carries the slow corner's lag at every corner (:doc:`integration`, Port budgets).

Spare cells
-----------

Spare groups added for reach can cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each group added for reach goes to the placeable point nearest the farthest bin, so added groups can cluster. Four stand within 60 um of each other in the compensator's region (``runs/spares.rst``). The spares' share is counted on logic cells, and the sign-off size check counts the synthesis netlist and does not see them.

**The clustering is addressed in release 2.0, see its run of record.** Release 2.0 places each group added for reach at the point within half of the planning reach of its bin that lies farthest from the groups placed so far, with 20 um of the reach kept for later stages (``runs/spares.rst``).

Power figures
-------------

The activity probe's bank list is kept by hand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/activity/binds.sv`` names every register bank of the RTL with its load condition. A renamed or missing signal stops the probe's compile, but a changed load condition is not caught, so the list must be edited with the RTL. The baseline's binds are the same list edited by ``tests/activity/baseline.sed``.

The flops' clock-pin power is an estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off counts the flops' clock pins inside their internal power. ``scripts/power_breakdown.py`` estimates the clock-pin share from Liberty at a fixed 0.1 ns input slew, with the pins' states taken as independent. Every other figure of the breakdown is sign-off's own.


# Aisne-PDAF

Aisne-PDAF is the phase-detect autofocus statistics engine of a stacked image sensor's logic die. It takes four 12-bit samples per cycle from the column readout, bins the left and right phase samples of every PD row, scales each bin by its gain, sums the bins over a band of PD rows and correlates left against right over 32 shifts in eight windows of 128 bins. The curves and their minima leave on a 32-bit valid/ready stream to the embedded-data packer. The block is one flat level, `pdaf_top`, in IHP SG13G2 at 118 MHz, with about 31,000 cells and eight SRAM macros.

Release 1.3 (commit dab399b, built from 724156d) is signed off, with **SIGNOFF PASS** for both of its configurations in its run of record `signoff_rebuild_8`. It makes `ROWS_DROPPED` and `ROWS_DISCARDED` stop at 65,535 as a metal-only change on release 1.1's final database: 17 spare gates, no new cell, and only Metal1 to Metal3 with Via1 and Via2 changed. Release 1.1 (commit 13df518) is signed off in `signoff_rebuild_6` and rebuilds byte for byte on main. Release 1.2 (commit 8a83478) is superseded and is not signed off, and main no longer builds it. Each release's commits, runs of record, changes and rebuild steps are in [doc/release_notes.rst](doc/release_notes.rst). The specification, interface, integration notes and design review are the other documents in `doc/`, and [runs/table.rst](runs/table.rst) lists every implementation run.

![routed layout of release 1.1, spare cells in yellow](runs/route_rebuild_6.png)

Routed layout of `signoff_rebuild_6`, drawn by `flow/image.tcl` from its final database with the 52 spare-cell groups in yellow. The accumulator banks lie along the north and south edges, the row buffers and gain table on the west, and the curve memory at the north-east corner.

## Targets and results

The figures are release 1.1's, and each names the run that made it. Release 1.3 keeps every cell, place and layer from Via3 up, and its sign-off repeats these figures on its own database (runs/signoff_rebuild_8.rst); the rows at the end are the change's own. `signoff_rebuild_6` is the run of record (`make signoff` from a fresh clone), `bench` is the testbench's workload run inside its sign-off, and `place_first_pass` is the first placement (runs/place_first_pass.rst). Slack is sign-off's own, on its own extraction.

| target | limit | measured | run | state |
|---|---|---|---|---|
| row throughput (`row_cycles`) | at most 1,030 clk_core cycles | 1,029 | bench, signoff_rebuild_6 | met |
| band correlation (`band_cycles`) | at most 1,300 | 1,096 | bench, signoff_rebuild_6 | met |
| band latency (`band_latency_cycles`) | at most 2,800 | 2,410 (workload) | bench, signoff_rebuild_6 | met |
| clk_core setup, placed, slow, OCV | WNS no worse than -0.42 ns | +0.604 ns | place_first_pass | met |
| setup, all modes, slow | no negative slack | +0.308 ns (func and capture; `crv_ready` to `u_stream.crv_data[23]`, with the outside tree's lag in the budget); shift +3.436 ns | signoff_rebuild_6 | met |
| hold, all modes and corners | no negative slack | +0.071 ns at the fast corner in func and capture, +0.056 ns in shift, all above the flow's 0.05 ns margin; at least +0.170 ns slow and +0.104 ns typical | signoff_rebuild_6 | met |
| clk_core insertion, func and capture, slow, 5% OCV | at most 2.7 ns | 2.126 to 2.322 ns (5,032 flops and 8 macro clock pins), after the ECO | `make clock-report`, signoff_rebuild_6 | met |
| clk_rd insertion | at most 2.7 ns, built to 2.2 to 2.7 | 2.390 to 2.503 ns | same | met |
| clk_reg insertion | at most 2.7 ns | 2.186 to 2.385 ns (2.115 to 2.314 on scan_clk in capture) | same | met |
| skew within a domain | at most 0.6 ns | clk_core 0.196, clk_rd 0.113, clk_reg 0.199 ns | same | met |
| clocks (tree, slew, port skew) | sign-off's clocks check | 27 of 27 items; port skew at most 0.123 ns | signoff_rebuild_6 | met |
| OCC simulation, RTL with cell models | two full-width pulses per capture, none at mode changes | 480 sequences, 1,152 captures on each of 4 OCC outputs, 0 violations | `make occ-sim`, signoff_rebuild_6 | met |
| OCC simulation, final netlist (zero delay) | the same | 480 sequences, 1,152 captures at 94 clock pins of both OCCs, 0 violations | `make occ-netlist-sim`, signoff_rebuild_6 | met |
| OCC simulation with the final database's delays, slow and fast | each phase at least half the period less its setup uncertainty (4.1095 ns clk_core, 4.0415 ns clk_rd), right pulse counts | 0 violations; narrowest phase 4.105 ns (clk_rd clock pins, low, slow) | `make occ-timed-sim`, signoff_rebuild_6 | met |
| scan | 8 chains, none crossing a domain | 6 x 838/839 on clk_core, 278 on clk_rd, 232 on clk_reg; 1,095 shift cycles, all bits through; 52 spare flops off the chains | `make chain-sim` on the final database, signoff_rebuild_6 | met |
| reset clear arcs | macro enables, addresses and unreset flops settle by the next edge and hold at the launching one | enables +0.190 (setup) / +0.736 (hold); addresses +0.794 / +0.692; unreset flops +4.010 / +0.358 ns | `make reset-clear`, signoff_rebuild_6 | met |
| electrical | Liberty's slew, capacitance, fanout; port buffers | 28 of 28 items, no pin over; worst slew 0.472 ns against 0.595 (`u_acc_l_a` A_DIN[47]) | signoff_rebuild_6 | met |
| static IR drop | at most 3% per rail | 0.050% VDD, 0.073% VSS | signoff_rebuild_6 | met |
| layers | Metal1 to TopMetal1, TopMetal2 left to the die grid | as required | floorplan check and routing, signoff_rebuild_6 | met |
| DRC and LVS | no marker, no mismatch | no DRC marker (862 KLayout rules; 590 in the release run, which leaves out the kit's extra rules at this size; density not checked); LVS 161,549 instances and 41,385 nets, no fault (SRAMs as black boxes in both DRC and LVS) | signoff_rebuild_6 | met |
| cells | estimate 31,000, ceiling 62,000 | 30,596 cells, buffers and ties aside (39,639 after synthesis; the 780 spare cells come after) | signoff_rebuild_6 | met |
| die area (outline fixed at RTL freeze) | 3,535,000 to 3,536,000 um2 | 3,535,840 um2 (2,296 x 1,540 um), unchanged | goals, signoff_rebuild_6 | met |
| utilisation | 52% at 1.5:1 | 52.8% with the spares (689,975 um2 of cells, 1,131,532 um2 of macros) | floorplan check, signoff_rebuild_6 | met |
| hand-off views | usable by the top | 20 views; 9 Liberty models read without warning with 192 ports; LEF size and 192 of 192 pins; 96 setup, hold and clock-to-output arcs within 0.15% | `make views-check`, signoff_rebuild_6 | met |
| faults of this design | each turns a passing check into a failing one | 5 of 5 caught | signoff_rebuild_6 | met |
| power | not bounded | 20.53 mW on the workload run | signoff_rebuild_6 | recorded |
| port budgets against the outside trees (2.70, 1.73, 1.13 ns) | no top repair on `pix_*`, `crv_*`, `reg_*` | every port group positive at every corner; stream output hold +0.537 ns fast, +1.236 ns slow; `crv_ready` setup +0.308 ns slow | `scripts/port_slack.sh` with sign-off's extraction, signoff_rebuild_6 | met |
| spare cells | about 2% of the logic cells, by region, every logic cell within 250 um of a group | 780 cells in 52 groups, 2.05% of 38,029; farthest logic cell 241 um | `make flow-check-spares`, signoff_rebuild_6 | met |
| release 1.3: cells | none added, removed, moved or resized | 0, 0, 0, 0 (17 spare gates used, 555 spares left) | frozen, signoff_rebuild_8 | met |
| release 1.3: masks | Metal4 and up with their vias unchanged | only Metal1, Via1, Metal2, Via2 and Metal3 change, on 43 nets | frozen layers, signoff_rebuild_8 | met |
| release 1.3: changed paths | positive setup at the slow corner, 0.05 ns hold at the fast corner | counter setup +1.121 ns slow (+1.501 before), hold at least +0.255 ns fast, every mode, on sign-off's extraction | `make change-timing-signoff`, signoff_rebuild_8 | met |

## What is closed and what is open

Closed in release 1.1 are its changes, each by its own record (runs/port_budgets.rst, runs/spares.rst, runs/eco_test_modes.rst, runs/occ_timed.rst, runs/views_check_edges.rst). Closed in release 1.3 are the saturating input counters as a metal-only change, with the spares chosen by a reach from the counters' setup budget, a tree across spare groups 13, 19 and 45, and only the changed connections routed (runs/release_1_3_change.rst), and the findings of the release 1.2 review (doc/design_review.rst, X1 to X5). Release 1.2's closed the function itself, with its tests, the model and the documents, and the findings of the release 1.1 review (W1 to W3).

`signoff/pending` is empty.

No row is open as a fault of the `signoff` command, and no locked limit was found to misstate the requirements.

Known weaknesses:

- **The change's tie nets are routed again whole.** A spare group's tie net runs its trunk on Metal2 over the inputs it gives up, so its remaining pins are routed again inside the group rather than losing only the branches (eight tie nets, Metal1 to Metal3).
- **Stubs of held wire stay.** Where a pruned branch met a shape from Via3 up, the shape stays, so `_27482_` and `_27511_` keep two dangling stubs each of their old Metal4 wire, still on their own nets.
- **The router's violations on a branch's own anchor segment** (17 in the run of record) are passed by their place alone, inside the anchor segment that the splice restores. The router's checker on the spliced database and sign-off's routing and DRC checks then found none.
- **A routing round after a checker violation** was exercised only on a bad input, since the first round of the run of record was clean. The stage has no fallback to Metal4 when Metal1 to Metal3 can't route; it fails.
- **The change's comparison is simulation.** `scripts/eco_compare.py` checks its patches on random and targeted vectors, which is evidence only (sign-off's equiv and rtl checks prove the result), and handles register next states alone.
- **The reach and the tree's delay are estimates** from Liberty tables and averaged Metal2 and Metal3 RC, with a fixed load of five inputs. The changed paths are then timed on both extractions, which is what is judged.
- **Mutant 107** (`u_accumulate.u_req_sync.stage2 is never reset`, rtl/pdaf_sync.sv:14) survives, 19 of 20 control mutants caught in signoff_rebuild_6, and only a reset between two edges of a stopped clock in `test_mode`, where the specification defines no behaviour, could show it (doc/design_review.rst, Known weaknesses).
- **Shift-mode hold** is above the 0.05 ns margin at sign-off by 6 ps (+0.056 ns, `test_si[5]` into a scan flop, fast corner), because the ECO reaches the margin on the flow's extraction and sign-off's differs by a few ps.
- **The outside trees' typical and fast figures** (1.73 and 1.13 ns) are the requirements' 2.7 ns scaled as the block's own clk_core tree scales, and the register port's 2.7 ns is assumed, neither being stated by the readout, the packer or the sequencer. Each outside tree is also assumed to arrive no earlier than the block's mean arrival, and the hand-off SDC carries the slow corner's lag at every corner (doc/integration.rst, Port budgets).
- **The OCC simulation with delays** covers the two OCCs, their fan-in and the clock cells to 94 sampled clock pins. Every other cell runs at zero delay, Icarus runs no timing checks, and wire delays are lumped per net (runs/occ_timed.rst).
- **The views check** compares OpenSTA's models with OpenSTA's timing of the same database on listed ports only. The block side uses the same formula as the model writer, so hold is not checked against an independent analysis, and a model's min clock-to-output arc comes from the output's longest path, up to 4.4 ps later than its shortest on `reg_ack` (runs/views_check_edges.rst).
- **Spare groups added for reach can cluster**, with four within 60 um of each other in the compensator's region (runs/spares.rst). The spares' share is counted on logic cells, and the sign-off size check counts the synthesis netlist and does not see them.
- **The project's own timing figures** (clock report, reset clear arcs, OCC timed simulation) rest on the flow's extraction scaled to the slow and fast corners' RC (1.11 and 0.89), not on sign-off's extraction.
- **Fault (d)** of the faults check cuts a chain link chosen by name in the detailed-placement database.

## Test

CI runs `.ci/run`, which calls the test command:

    make test

It runs the reference model's self-test, `signoff run --only lock,design,bench,coverage,mutants` on release 1.1's configuration and, after applying the patches in `eco/` to a copy, on the change's configuration, the OCC and four-state simulations, the flow through global placement and the spares stage with its guards (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan check and the spares check, and `signoff run --early` on the spares database. It took 8.5 minutes (511 s) on a clean clone of 592534c with an empty HOME on the machine of `signoff_rebuild_8`.

## Make targets

| target | does |
|---|---|
| `make bench` | the bench, coverage and mutants through `signoff` |
| `make change-bench` | the same on the change's configuration, after applying the patches in `eco/` |
| `make flow-place` | synthesis, floorplan, scan, power grid, placement |
| `make finish` | clock trees, shift-mode hold, global and detailed routing, the ECO on extracted parasitics in shift, capture and func, fill and GDS |
| `make views` | the hand-off views of the final database into `build/flow/views` |
| `make eco` | release 1.3's change on release 1.1's final database (built first, as `make finish` does) into `build/saturate`: patched copy, synthesis, comparison, spare mapping, routing of the changed connections and finish |
| `make eco-views`, `make eco-views-check`, `make eco-image` | the change's hand-off views, their check, and the picture of the changed area |
| `make own-checks` | the project's own checks on the final database, also run one by one as `make occ-sim`, `make occ-netlist-sim`, `make occ-timed-sim`, `make reset-sim`, `make chain-sim`, `make clock-report`, `make reset-clear`, `make flow-check-floorplan`, `make flow-check-spares`, `make views-check` and `make port-slack` |
| `make change-own-checks` | every own check on the change's database, and the timing of the changed paths on the flow's extraction |
| `make change-timing-signoff` | the timing of the changed paths on sign-off's own extraction of both databases, after both sign-off runs |
| `make signoff` | a clean build to GDS and views of release 1.1 and of the change, the own checks on both databases and the whole `signoff run` on both configurations. All of them run and the target fails if any fails, and `SIGNOFF_FLAGS=--record` writes both configurations' rows of runs/signoff.csv |
| `make flow-image IMAGE_STAGE=routed` | the picture of the final database, spare cells in yellow, into `build/flow/reports/routed.png` |

Stages write their databases under `build/`, which may be a link to a cache folder, and rerun only when the content of an input changes. The flow runs 4 threads up to detailed placement and 8 after, pinned, so a rebuild repeats.

## Hand-off views

`make views` writes these views from the final database and its extraction into `build/flow/views`, and `make eco-views` writes the same set for the change into `build/saturate/flow/views`. No view is committed.

- `pdaf_top.gds` and the LEF abstract `pdaf_top.lef`
- `pdaf_top.v`, the final netlist, and `pdaf_top_{slow,typ,fast}.spef`
- `pdaf_top_{func,shift,capture}.sdc`, each self-contained, with clocks, case analysis, port budgets, crossings and every exception with its reason
- `pdaf_top_{func,shift,capture}_{slow,typ,fast}.lib`, nine Liberty models, each written in an OpenROAD session with one corner loaded and from constraints without the clock ports' driving cell
- `pdaf_top_clocks.rpt`, insertion per domain from each clock port through its OCC to the flops and each macro clock pin, in every mode at the slow corner with 5% OCV and at the fast corner
- `manifest.txt`, the database and commit that each view came from

`make views-check` reads every Liberty model in OpenSTA (no warning, all ports), the LEF in OpenROAD (size and pins of the database) and each SDC alone against the project's. Per mode and corner it compares each model's input setup and hold arcs and output max and min clock-to-output arcs with the block's own timing, within 2%. doc/integration.rst says what each view leaves out.

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off command, version 1.6d), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Icarus Verilog 13, Verilator 5, KLayout and Python 3.11. The PDK is IHP SG13G2 in `$PDK_ROOT/ihp-sg13g2`, with the ORFS platform in `$FLOW_HOME/platforms/ihp-sg13g2`. The two SRAM macros that the ORFS platform lacks (`RM_IHPSG13_2P_512x32_c2_bm_bist`, `RM_IHPSG13_1P_512x32_c2_bm_bist`) are read from the PDK's `libs.ref/sg13g2_sram` by path, and nothing of the PDK is copied into the repository.

Only `SIGNOFF PASS` from `signoff run` is sign-off. `signoff/pdaf_top.toml` covers release 1.1's database. `signoff/pdaf_top_saturate.toml` covers the change's database, includes the same locked limits, reads the patched copy under `build/saturate` and compares the changed database with release 1.1's through its `[frozen]` table. The design is flat, so the check of flat timing across a hierarchy does not apply. The project's own checks cover what the command does not measure: the OCC pulse simulations (RTL, final netlist at zero delay, and the OCC cells with the final database's delays), the four-state reset simulation, the scan-chain shift simulation, the clock insertion and skew report, the timing of the reset clear arcs (which the timer leaves out), the floorplan check, the spare-cell check, the views check, the port slack table and, for the change, the timing of the changed paths before and after it. `make signoff` runs each of them on both databases.

# Aisne-PDAF

Aisne-PDAF is the phase-detect autofocus statistics engine of a stacked image sensor's logic die. It takes four 12-bit samples per cycle from the column readout, bins the left and right phase samples of every PD row, scales each bin by its gain, sums the bins over a band of PD rows and correlates left against right over 32 shifts in eight windows of 128 bins. The curves and their minima leave on a 32-bit valid/ready stream to the embedded-data packer. The block is one flat level, `pdaf_top`, in IHP SG13G2 at 118 MHz, with about 31,000 cells and eight SRAM macros.

![routed layout of the run of record, spare cells in yellow](runs/route_rebuild_6.png)

Routed layout of the run of record of release 1.1, `signoff_rebuild_6` (`make signoff` from a fresh clone, picture by `flow/image.tcl` of its final database, the 52 spare-cell groups highlighted in yellow). Macros: the accumulator banks along the north and south edges, the row buffers and gain table on the west, the curve memory at the north-east corner.

## Release 1.2

Release 1.2 makes the two input counters, `ROWS_DROPPED` and `ROWS_DISCARDED`, stop at 65,535 instead of wrapping, since about 1.1 s of sustained backpressure took a wrapping `ROWS_DROPPED` back to a few counts (doc/specification.rst, Row and band rules). The four core counters keep wrapping. It is the first functional change after the base layers, and it was made on release 1.1's final database as `make` rebuilds it, which stays untouched: release 1.1's RTL, constraints and flow scripts are unchanged, the RTL and testbench changes are patches in `eco/`, and `make eco` builds the change into `build/saturate` (doc/specification.rst, Changes on the final database).

**Release 1.2 is not signed off as a metal-only change.** The dropped counter's change sits on two spare gates of group 13, 215 and 218 um from the farthest pin they join. The discarded counter's enable enters its carry chain at bit 4, so no existing prefix term above bit 3 can be reused, and its saturation needs 14 two-input gates where no free spare gate lies within 250 um of every pin it joins (the two nearest groups hold 12 in all). It was therefore made of seven new cells on fill sites, with no start cell moved, resized or removed. `signoff/pdaf_top_saturate.toml` keeps the base layers in its `[frozen]` table and holds cells_added at 0 as a goal, and both items stay open in `signoff/pending` with the gate count as their reason. Every other check of the change's configuration passes (runs/release_1_2_change.rst).

![changed area of release 1.2](runs/change_rebuild_7.png)

The changed area of release 1.2 in the run of record (`make eco-image`, `flow/change_image.tcl`): the two used spare cells of group 13 near the bottom, the seven new cells beside the discarded counter on the left, and the new nets between them highlighted, over the placed cells; the long net runs to the dropped counter's bits.

Release 1.2 stands at commit **8a83478**, the first commit that holds the run of record's `runs/signoff.csv`, but it is not a signed-off release while the two rows of `signoff/pending` stay open. The run of record **`signoff_rebuild_7`** built commit 35902db, which has the same build inputs (runs/signoff_rebuild_7.rst). A fresh clone of 8d529a8 with the lock folder beside it and an empty `build/` ran `make model-test bench finish views`, moved to 35902db (no stage input changed, so no stage was redone) and ran `make signoff SIGNOFF_FLAGS=--record`, 94 minutes in all. Release 1.1's configuration ended **SIGNOFF PASS** (30 passed, the lock check among them) with every figure of `signoff_rebuild_6`, and release 1.2's **SIGNOFF OPEN** (29 passed, the lock check among them; open: `frozen` on the base layers and `goals` on cells_added, both in `signoff/pending`); every own check passed on both databases. `signoff run --release` on the same build passed release 1.1 (**SIGNOFF PASS**, 31 passed, record 18 of 18) and failed release 1.2 on its two open rows alone (30 passed, record 18 of 18), and both sets of views were up to date. To rebuild both releases, check out 8a83478 or a later commit and run `make signoff` with `build/` empty. Later commits change no stage's output: 3619e83 changes only the comparison's self-test branch, which reruns the comparison to the same patch, and b5d9c61 the views' make rules.

### Masks that change

The seven new cells and ten fill cells change the base layers at seven sites beside the discarded counter. The 32 rerouted nets change Metal1 to Metal5 and TopMetal1 with their vias (Via1 to Via4 and TopVia1): a net whose pins change loses its whole wire, and the old wire of one split net reached TopMetal1. Lowering the rerouted nets' top layer stops the router on the old guides (DRT-0155).

### Release 1.2 figures

Each figure is from `signoff_rebuild_7`, on release 1.2's database; runs/release_1_2_change.rst has the change's own figures.

| target | limit | measured | state |
|---|---|---|---|
| input counters stop at 65,535 | by each cause, held, read through the snapshot, cleared by a clk_rd reset alone, first count 1 | bench `+test=saturate` passes on the patched RTL and on both netlists (gatesim 24 of 24); it fails on release 1.1's RTL (runs/saturate_tests_on_1_1.rst, and the faults check, 1 of 1) | met |
| function of the change | the database equals the patched synthesis and the patched RTL | equiv 6 of 6, rtl 6 of 6; 32 changed registers found, none other | met |
| metal-only change | base layers unchanged, no cell added | 7 cells added on fill sites, 0 moved, resized or removed; base layers differ at 7 sites | **open** (`signoff/pending`) |
| start cells, ports, pins, outline, clock tree | unchanged | unchanged (`frozen`, 5 of 6 items) | met |
| nets rerouted | those whose pins change and what the router moves beside them | 32 (29 and 3); no clock net | met |
| setup, all modes, slow | no negative slack | +0.308 ns, release 1.1's path; the changed counters at +1.360 ns (flow's extraction) | met |
| hold, all modes and corners | no negative slack, 0.05 ns margin at the fast corner | +0.071 ns fast in func and capture, +0.056 ns in shift (release 1.1's paths); new nets at +0.425 ns fast | met |
| clock insertion and skew | 2.7 ns, 0.6 ns | unchanged: clk_core 2.126 to 2.322, clk_rd 2.390 to 2.503, clk_reg 2.186 to 2.385 ns | met |
| electrical, IR drop, DRC, LVS | as release 1.1 | 28 of 28; 0.073% and 0.050%; no marker in 862 rules; 161,559 instances, no fault | met |
| crossings, scan chains, OCC | as release 1.1 | crossings 13 of 13; 8 chains, 1,095 shift cycles; OCC with and without delays, 0 violations | met |
| spares | used and left per region | 2 used, 570 left (108 in the compensator region) | recorded |
| cells and power | not bounded | 30,752 cells; 20.53 mW | recorded |
| hand-off views | usable by the top | written into `build/saturate/flow/views` with their manifest; views check 96 of 96 arcs within 0.15% | met |

## Release 1.1

Release 1.1 is commit **13df518**, the first commit that rebuilds to SIGNOFF PASS. Its run of record **`signoff_rebuild_6`** built commit c6ee5c0: `make signoff SIGNOFF_FLAGS=--record` from a fresh clone with the lock folder beside it and an empty `build/`, which built the design from RTL to GDS, wrote the hand-off views, ran every own check and the whole `signoff run`, and ended with **SIGNOFF PASS** (30 passed, the lock check among them; not applicable: frozen, rebuilt, levels, record) and every own check passing, in 102 minutes (runs/signoff_rebuild_6.rst). `signoff run signoff/pdaf_top.toml --release` on the same build then passed as well (**SIGNOFF PASS**, 31 passed, the record check 18 of 18 against the `runs/signoff.csv` that the run of record had written). c6ee5c0 itself carries release 1.0's `runs/signoff.csv`, so a rebuild of it fails the record check; 13df518 adds the run's own `runs/signoff.csv`, and no file that the build reads changed between them apart from the picture script. The run of record of release 1.2, `signoff_rebuild_7`, rebuilt release 1.1's database byte for byte (the same DEF) and passed its sign-off and release run again. To rebuild release 1.1 alone, check out 13df518 and run `make signoff` with `build/` empty; on later commits `make signoff` builds release 1.1's database first and then release 1.2's on it, and `make finish views` stops at release 1.1.

## Release 1.1 targets and results

Figures name the run that made them. `signoff_rebuild_6` is the run of record above; `bench` is the testbench's workload run inside its sign-off; `place_first_pass` is the first placement (runs/place_first_pass.rst). Slack is sign-off's own, on its own extraction.

| target | limit | measured | run | state |
|---|---|---|---|---|
| row throughput (`row_cycles`) | at most 1,030 clk_core cycles | 1,029 | bench, signoff_rebuild_6 | met |
| band correlation (`band_cycles`) | at most 1,300 | 1,096 | bench, signoff_rebuild_6 | met |
| band latency (`band_latency_cycles`) | at most 2,800 | 2,410 (workload) | bench, signoff_rebuild_6 | met |
| clk_core setup, placed, slow, OCV | WNS no worse than -0.42 ns | +0.604 ns | place_first_pass | met |
| setup, all modes, slow | no negative slack | +0.308 ns (func and capture; `crv_ready` to `u_stream.crv_data[23]`, with the outside tree's lag in the budget); shift +6.821 ns | signoff_rebuild_6 | met |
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

## Release 1.1 changes since release 1.0

The RTL is unchanged since release 1.0. Each change below has its record under runs/.

- **Port budgets against the outside trees** (runs/port_budgets.rst). Release 1.0 counted every port budget from the block's own mean clock arrival, so a packer or readout tree built to the requirements' 2.7 ns would have eaten the stream outputs' hold slack (37 ps left at the fast corner on release 1.0's layout, and `reg_ack` at -0.094 ns at the slow corner). The SDC now takes the outside trees at 2.70, 1.73 and 1.13 ns (slow, typical, fast: the requirements' figure scaled as the block's own clk_core tree scales), adds their lag behind the reference register to the input maximum of `pix_*`, `crv_ready` and the register inputs, and makes the output minimum of `crv_*`, `reg_ack` and `reg_rdata` the negative lag. The flow repairs against the same SDC, so the top needs no repair on these ports if its trees keep to those figures (doc/integration.rst, Port budgets). `make port-slack` reports each port group's slack per mode and corner.
- **Spare cells** (runs/spares.rst). 52 groups of 15 cells (780 cells, 2.05% of the final logic cells), placed after global placement by region and by reach, named `spare_g*`, inputs tied, outputs open, kept from repair, and off the scan chains. `make flow-check-spares` checks them. The mix and the reasons are in doc/specification.rst (Spare cells).
- **Hold repair in every mode** (runs/eco_test_modes.rst). The ECO on the routed database now runs one session a mode, shift and capture before func, each on extracted parasitics with its own reroute, so shift reaches the 0.05 ns margin as func does.
- **OCC simulation with delays** (runs/occ_timed.rst). `make occ-timed-sim` simulates the two OCCs and the clock cells to 94 clock pins with the final database's SDF at the slow and fast corners and measures every pulse's high and low phase. It found the row buffers' A_CLK low phase 5 ps short at the slow corner on release 1.0's database, and the clock-tree stage now runs clk_rd's largest root delay cell on the inverted clock.
- **Views check on both edges** (runs/views_check_edges.rst). `make views-check` compares input hold arcs and min clock-to-output arcs beside the setup arcs: 96 arcs in the nine models.
- Smaller fixes found on the way: the floorplan check and the chain simulation count the spare flops apart from the chains; the global-route and shift-hold stages estimate parasitics before they read the SDC, since the lag is taken from the tree's arrivals.

## Release 1.0

Release 1.0 is commit **ebc71fa**, the first commit that rebuilds to SIGNOFF PASS. Its run of record `signoff_rebuild_4` (runs/signoff_rebuild_4.rst) built commit b28ed0b; its record file, `runs/signoff.csv` as `signoff_rebuild_4` wrote it, and its README were committed after it, up to ebc71fa, which changes no build input. To rebuild release 1.0, check out ebc71fa and run `make signoff` with `build/` empty:

    git checkout ebc71fa
    make signoff

At b28ed0b itself the same build passes every check but the record check, which compares with the `runs/signoff.csv` of an earlier run: `release_1_0_rebuild` (a fresh clone of b28ed0b, `make signoff`, 87 minutes on the machine of `signoff_rebuild_6`) repeated every figure of `signoff_rebuild_4` to the last digit (setup 0.39881 ns, hold 0.038854 ns, power 20.516 mW, 39,639 cells) with every own check passing, and failed only `record` (setup 0.39881 ns against the -0.03398 ns of `signoff_rebuild_2`, and 22,606 excepted endpoints against 22,584). The same checkout then moved to ebc71fa and `make signoff` again: no stage was redone (same build inputs), and it ended **SIGNOFF PASS**, 31 passed, the lock and record checks among them (record 18 of 18), with every own check passing, in 36 minutes.

## What is closed and what is open

Closed in release 1.2: the saturating input counters, with their tests, the model, the documents and the change's sign-off (runs/release_1_2_change.rst), and the findings of the release 1.1 review (doc/design_review.rst, W1 to W3). Closed in release 1.1: the changes above, each by its run of record (runs/port_budgets.rst, runs/spares.rst, runs/eco_test_modes.rst, runs/occ_timed.rst, runs/views_check_edges.rst). runs/table.rst lists every run.

Open, in `signoff/pending`:

| row | reason |
|---|---|
| `pdaf_top_saturate:frozen:base_layers` | release 1.2 is not metal-only: the `ROWS_DISCARDED` change needs 14 two-input gates and no free spare gate lies within 250 um of every pin it joins (groups 13 and 45, the nearest, hold 12 two-input gates in all), so it is made of seven new cells on fill sites with placement kept |
| `pdaf_top_saturate:goals:cells_added` | the same seven new cells, against the metal-only goal of 0 |

No row is open as a fault of the `signoff` command, and no locked limit was found to misstate the requirements.

Known weaknesses, each written down where it is argued:

- **Release 1.2 touches many masks**: the base layers at seven sites, and Metal1 to TopMetal1 with their vias, because each net whose pins change is rerouted whole (runs/release_1_2_change.rst).
- **The change's comparison is simulation**: `scripts/eco_compare.py` finds the changed registers and checks its patches on random and targeted vectors, which is evidence only; sign-off's equiv and rtl checks prove the result. It handles register next states alone, patches of one or two spare gates or an enable ANDed with the complement of a cube, and maps only two-gate patches onto spares (a cube goes to new cells, or fails the stage when new cells are not allowed).
- **The spares check does not check the tie nets' dont_touch**, only the spare cells'; the change stage puts it back on the tie nets that gave up pins, which a query of release 1.2's database showed for the two tie nets of group 13, but no check of the project looks.
- **The change's own timing table** (`scripts/change_timing.sh`) rests on the flow's extraction; sign-off's figures on its own extraction are in the run of record.

- **Mutant 107** of the mutants check, `u_accumulate.u_req_sync.stage2 is never reset` (rtl/pdaf_sync.sv:14), survives (19 of 20 control mutants caught in signoff_rebuild_6). Every clock runs through a reset of the specified minimum length, so the second synchroniser stage reads 0 long before the release with or without its own reset, and no port differs; only a reset between two edges of a stopped clock in `test_mode`, for which the specification defines no behaviour, could show it. The argument is in doc/design_review.rst (Known weaknesses).
- **Shift-mode hold** is above the 0.05 ns margin at sign-off by 6 ps (+0.056 ns, `test_si[5]` into a scan flop, fast corner); the ECO reaches the margin on its own extraction, and sign-off's differs by a few ps.
- **The outside trees' typical and fast figures** (1.73 and 1.13 ns) are the requirements' 2.7 ns scaled as the block's own clk_core tree scales, and the register port's 2.7 ns is assumed: neither is stated by the readout, the packer or the sequencer. Each outside tree is also assumed to arrive no earlier than the block's mean arrival. The hand-off SDC carries the slow corner's lag at every corner (doc/integration.rst, Port budgets).
- **The OCC simulation with delays** covers the two OCCs, their fan-in and the clock cells to 94 sampled clock pins; every other cell runs at zero delay, Icarus runs no timing checks, and wire delays are lumped per net (runs/occ_timed.rst).
- **The views check** compares OpenSTA's models with OpenSTA's timing of the same database, on listed ports only: the block side uses the same formula as the model writer, so hold is not checked against an independent analysis. A model's min clock-to-output arc comes from the output's longest path, up to 4.4 ps later than its shortest on `reg_ack` (runs/views_check_edges.rst).
- **Spare groups added for reach can cluster**: four stand within 60 um of each other in the compensator's region, where no nearer row holds a whole group (runs/spares.rst). The spares' share is counted on logic cells; the sign-off size check counts the synthesis netlist and does not see them.
- **The project's own timing figures** (clock report, reset clear arcs, OCC timed simulation) rest on the flow's extraction scaled to the slow and fast corners' RC (1.11 and 0.89), not on sign-off's extraction.
- **Fault (d)** of the faults check cuts a chain link chosen by name in the detailed-placement database.

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, formats, band and frame rules, clocks, resets, OCC protocol, floorplan, clock tree, power grid, repair margins |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome where requests meet |
| [doc/integration.rst](doc/integration.rst) | for the top-level owner: placement, pins, supplies, clocks and insertion, port budgets, OCC and scan protocol, resets, views |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them; known weaknesses |
| [runs/table.rst](runs/table.rst) | table of implementation runs, with a record of each run that decided something |

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off command, version 1.6d), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Icarus Verilog 13, Verilator 5, KLayout and Python 3.11. The PDK is IHP SG13G2 in `$PDK_ROOT/ihp-sg13g2`, with the ORFS platform in `$FLOW_HOME/platforms/ihp-sg13g2`. The two SRAM macros that the ORFS platform lacks (`RM_IHPSG13_2P_512x32_c2_bm_bist`, `RM_IHPSG13_1P_512x32_c2_bm_bist`) are read from the PDK's `libs.ref/sg13g2_sram` by path. Nothing of the PDK is copied into the repository.

Only `SIGNOFF PASS` from `signoff run` is sign-off: `signoff/pdaf_top.toml` for release 1.1's database, and `signoff/pdaf_top_saturate.toml` for release 1.2's, which includes the same locked limits, reads the patched copy under `build/saturate`, and compares the changed database with release 1.1's through its `[frozen]` table. The project's own checks cover what the command does not measure: the OCC pulse simulation on the RTL, on the final netlist at zero delay and on the OCC cells with the final database's delays, the four-state reset simulation, the scan-chain shift simulation, the clock insertion and skew report, the timing of the reset clear arcs (which the timer leaves out), the floorplan check, the spare-cell check, the views check and the port slack table, and for release 1.2 the timing of the changed paths before and after the change. `make signoff` runs each of them on both databases. No sign-off row is open as a fault of the `signoff` command.

## Use

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's self-test, `signoff run --only lock,design,bench,coverage,mutants` on release 1.1's configuration and, after applying the patches in `eco/` to a copy, on release 1.2's, the OCC and four-state simulations, the flow through global placement and the spares stage with its guards (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan check and the spares check, and `signoff run --early` on the spares database. It took 9 minutes on a clean clone of b40bab4 with an empty HOME on the machine of `signoff_rebuild_7`.

Other targets:

| target | does |
|---|---|
| `make bench` | the bench, coverage and mutants through `signoff` |
| `make change-bench` | the same on release 1.2's configuration, after applying the patches in `eco/` |
| `make eco` | release 1.2 on release 1.1's final database (which it builds first, as `make finish` does): the patched copy, its synthesis, the comparison, the change stage and finish, into `build/saturate` |
| `make eco-views`, `make eco-views-check`, `make eco-image` | release 1.2's hand-off views and their check, and the picture of the changed area |
| `make change-own-checks` | every own check on release 1.2's database, and the timing of the changed paths |
| `make flow-place` | synthesis, floorplan, scan, power grid, placement |
| `make finish` | clock trees, shift-mode hold, global and detailed routing, the ECO on extracted parasitics in shift, capture and func (`make eco`), fill and GDS |
| `make views` | the hand-off views of the final database into `build/flow/views` (below) |
| `make signoff` | everything from a clean build to GDS and the views for releases 1.1 and 1.2, the project's own checks on both databases, and the whole `signoff run` on both configurations; all run, and the target fails if any fails (`SIGNOFF_FLAGS=--record` writes both configurations' rows of runs/signoff.csv) |
| `make occ-sim`, `make occ-netlist-sim`, `make occ-timed-sim`, `make reset-sim`, `make chain-sim`, `make clock-report`, `make reset-clear`, `make flow-check-floorplan`, `make flow-check-spares`, `make views-check`, `make port-slack` | the project's own checks (`make own-checks` runs them all) |
| `make flow-image IMAGE_STAGE=routed` | the picture of the final database, spare cells in yellow, into `build/flow/reports/routed.png` |

Stages write their databases under `build/` and rerun only when the content of an input changes. `build/` may be a link to a cache folder. The flow runs 4 threads to detailed placement and 8 after, pinned, so a rebuild repeats.

## Views

`make views` writes, from the final database and its extraction, with no file committed (`make eco-views` writes the same set for release 1.2 into `build/saturate/flow/views`):

- `pdaf_top.gds` and the LEF abstract `pdaf_top.lef`;
- `pdaf_top.v`, the final netlist, and `pdaf_top_{slow,typ,fast}.spef`;
- `pdaf_top_{func,shift,capture}.sdc`, each self-contained, with clocks, case analysis, port budgets, crossings and every exception with its reason;
- `pdaf_top_{func,shift,capture}_{slow,typ,fast}.lib`, nine Liberty models, each written in an OpenROAD session with one corner loaded and from constraints without the clock ports' driving cell;
- `pdaf_top_clocks.rpt`, insertion per domain from each clock port through its OCC to the flops and to each macro clock pin, in every mode at the slow corner with 5% OCV and at the fast corner;
- `manifest.txt`, each view with the database and commit that it came from.

`make views-check` reads every Liberty in OpenSTA (no warning, all ports), the LEF in OpenROAD (size and pins of the database), each SDC alone against the project's, and compares, per mode and corner, an input's setup and hold arcs and an output's max and min clock-to-output arcs of each model with the block's own timing, within 2%. doc/integration.rst says what each view leaves out.

## RTL freeze and outline

The RTL is frozen from the first full pass on; a later change names the report that called for it. The per-strip bank-select copies and the split clock gates (commit 9d9bfe3) are the changes since the freeze, with the slack report and the clock report as their reasons (runs/per_strip_trial.rst).

The outline was fixed at the freeze from the placed cell area of the first full pass (664,172 um2) and the macros (1,131,532 um2): 52% utilisation at 1.5:1, long side west to east. The die is **2,296 x 1,540 um, 3.536 mm2**; its rows give a core of 2,275.68 x 1,515.78 um.

The design is flat, so the check of flat timing across a hierarchy does not apply.

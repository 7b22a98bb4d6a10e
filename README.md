# Aisne-PDAF

Aisne-PDAF is the phase-detect autofocus statistics engine of a stacked image sensor's logic die. It takes four 12-bit samples per cycle from the column readout, bins the left and right phase samples of every PD row, scales each bin by its gain, sums the bins over a band of PD rows and correlates left against right over 32 shifts in eight windows of 128 bins. The curves and their minima leave on a 32-bit valid/ready stream to the embedded-data packer. The block is one flat level, `pdaf_top`, in IHP SG13G2 at 118 MHz, with about 31,000 cells and eight SRAM macros.

![routed layout of the clean rebuild](runs/route_clean_rebuild.png)

Routed layout of the clean rebuild `signoff_rebuild_2` (`make signoff` from a fresh clone, picture by `flow/image.tcl`). Macros: the accumulator banks along the north and south edges, the row buffers and gain table on the west, the curve memory at the north-east corner.

The design is **not signed off**. See [Status](#status).

## Targets and results

Figures name the run that made them: `signoff_rebuild_2` is `make signoff` from a clean checkout of commit 264bff5, with the whole `signoff run` (runs/signoff_rebuild_2.rst); `signoff_clean_rebuild` the same at dcfe468 (runs/signoff_clean_rebuild.rst); `place_first_pass` the first placement (runs/place_first_pass.rst); and `bench` the testbench's workload run inside sign-off.

| target | limit | measured | run | state |
|---|---|---|---|---|
| row throughput (`row_cycles`) | at most 1,030 clk_core cycles | 1,029 | bench, signoff_rebuild_2 | met |
| band correlation (`band_cycles`) | at most 1,300 | 1,096 | bench, signoff_rebuild_2 | met |
| band latency (`band_latency_cycles`) | at most 2,800 | 2,410 (workload), 2,675 (40-row frame) | bench | met |
| clk_core setup, placed, slow, OCV | WNS no worse than -0.42 ns | +0.604 ns | place_first_pass | met |
| setup, all modes, slow, extracted | no negative slack | -0.034 ns on 1 of 11,539 endpoints (func, capture) | signoff_rebuild_2 | open |
| hold, all modes and corners | no negative slack | -0.013 ns on 1 endpoint at the fast corner (func, shift, capture); met at slow and typical | signoff_rebuild_2 | open |
| clk_core insertion, func and capture | at most 2.7 ns | 2.194 to 2.641 ns | `make clock-report` in signoff_rebuild_2 | met |
| clk_rd insertion | at most 2.7 ns, built to 2.2 to 2.7 | 2.314 to 2.420 ns | same | met |
| skew within a domain | at most 0.6 ns | clk_core 0.447, clk_rd 0.106, clk_reg 0.139 ns | same | met |
| clocks (tree, slew, port skew) | sign-off's clocks check | 27 of 27 items | signoff_rebuild_2 | met |
| OCC simulation | two full-width pulses per capture, none at mode changes | 1,152 captures per OCC output, no violation | `make occ-sim` in signoff_rebuild_2 | met |
| scan | 8 chains, none crossing a domain | 6 x 838/839 on clk_core, 278 on clk_rd, 232 on clk_reg, all shift | `make chain-sim` on 6_final.odb in signoff_rebuild_2 | met |
| reset clear arcs | macro write enables and unreset flops settle by the next edge | worst +1.391 ns (u_gain A_WEN) | `make reset-clear` in signoff_rebuild_2 | met |
| electrical | Liberty's slew, capacitance, fanout; port buffers | one net at 307 fF against 300 fF | signoff_rebuild_2 | open |
| static IR drop | at most 3% per rail | 0.05% VDD, 0.05% VSS | signoff_rebuild_2 | met |
| layers | Metal1 to TopMetal1, TopMetal2 left to the die grid | as required | floorplan check, signoff_rebuild_2 routing | met |
| DRC and LVS | no marker, no mismatch | clean (macros as black boxes, density not checked) | signoff_rebuild_2 | met |
| cells | estimate 31,000, ceiling 62,000 | 30,850 logic cells | signoff_rebuild_2 | met |
| utilisation | 52% at 1.5:1 | 52.4% on the frozen outline (die 2,296 x 1,540 um) | floorplan check in signoff_rebuild_2 | met |
| power | not bounded | 20.49 mW on the workload run | signoff_rebuild_2 | recorded |

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, formats, band and frame rules, clocks, resets, OCC protocol, floorplan, clock tree, power grid |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [runs/table.rst](runs/table.rst) | table of implementation runs, with a record of each run that decided something |

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off command, version 1.6d), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Icarus Verilog 13, Verilator 5, KLayout and Python 3.11. The PDK is IHP SG13G2 in `$PDK_ROOT/ihp-sg13g2`, with the ORFS platform in `$FLOW_HOME/platforms/ihp-sg13g2`. The two SRAM macros that the ORFS platform lacks (`RM_IHPSG13_2P_512x32_c2_bm_bist`, `RM_IHPSG13_1P_512x32_c2_bm_bist`) are read from the PDK's `libs.ref/sg13g2_sram` by path. Nothing of the PDK is copied into the repository.

Only `SIGNOFF PASS` from `signoff run signoff/pdaf_top.toml` is sign-off. The project's own scripts cover what the command does not measure: the OCC pulse simulation, the four-state reset simulation, the scan-chain shift simulation, the clock insertion and skew report, the timing of the reset clear arcs (which the timer leaves out) and the floorplan check.

## Use

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's self-test, `signoff run --only lock,design,bench,coverage,mutants`, the OCC and four-state simulations, the flow through global placement with its guards (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies) and the floorplan check, and `signoff run --early` on the placed database.

Other targets:

| target | does |
|---|---|
| `make bench` | the bench, coverage and mutants through `signoff` |
| `make flow-place` | ORFS synthesis, then floorplan, scan, power grid, placement |
| `make finish` | clock trees, routing, fill and GDS (`make views` for the LEF abstract, Liberty per corner, netlist, SPEF and SDC) |
| `make signoff` | everything from a clean build to GDS, the project's own checks, and the whole `signoff run`; both run, and the target fails if either fails (`SIGNOFF_FLAGS=--record` writes runs/signoff.csv) |
| `make occ-sim`, `make reset-sim`, `make chain-sim`, `make clock-report`, `make reset-clear`, `make flow-check-floorplan` | the project's own checks |

Stages write their databases to `build/flow/` and rerun only when the content of an input changes. `build/` may be a link to a cache folder.

## Status

`make signoff` has run end to end from a clean checkout twice this pass. The run of record is `signoff_rebuild_2` (commit 264bff5, 5,992 s from an empty build to GDS and through every check); its verdict is **SIGNOFF FAIL**, on the five timing items and one net's capacitance below, which were not yet listed when it ran. It ran with `--record`, so `runs/signoff.csv` holds its figures and later runs are compared with them. With them in `signoff/pending`, `signoff run --only slack,electrical` on the same database reads both groups as open (build/signoff-pend). Function, coverage, mutants, gate simulation, equivalence, crossings, placement, macros, grid, routing, antennas, clocks, constraints, exceptions, power, IR drop, DRC and LVS pass. What is still open stands in `signoff/pending`, one row each:

- setup: one accumulator write-data path, `u_accumulate.add_a` to `u_acc_l_b` A_DIN[23], at -0.034 ns in func and capture (slow corner); the flow's own extraction read -0.013 ns at finish;
- hold: one path, `u_accumulate.held_left[29]` to `u_acc_l_a` A_DIN[38], at -0.013 ns at the fast corner in func, shift and capture;
- electrical: one long net, `place6327/X`, at 307 fF against 300 fF at the slow corner.

These three came from the routed database and want an ECO on it, which the flow does not have in its chain yet: the ECO stage of the first pass (flow/eco.tcl) met setup but left the clock trunk's first net partly unrouted, so `make finish` takes the routed database as it is.

The earlier clean run, `signoff_clean_rebuild` (dcfe468), closed what the first pass had left open (setup -0.535 ns, shift hold -1.888 ns, OCC flops on the raw clock ports, port buffers, scan port skew, macro-pin slews) and failed on one clock slew (155 ps against 150 at the typical corner) and five long-net capacitances. Commit 264bff5 mended the slew and left one of those nets over, but its extra buffers at global route cost the accumulator's write data the setup margin that it had (+0.297 ns at sign-off before, -0.034 ns after). runs/table.rst lists every run.

The project's own checks all pass in `signoff_rebuild_2`: OCC and four-state reset simulations, chain shift on all eight chains, clock insertion and skew, reset clear-arc timing, and the floorplan check on the final database.

**RTL freeze.** The RTL is frozen from the first full pass on. A later RTL change needs a reason from a sign-off report, a review finding or a failing test. No RTL changed in this pass.

**Outline.** From the placed cell area of the first full pass (664,172 um2 of standard cells) and the macros (1,131,532 um2), 52% utilisation at 1.5:1 with the long side west to east needs a core of 2,276 x 1,517 um (3,453,277 um2). The die is **2,296 x 1,540 um, 3.536 mm2**; the flow builds it, and its rows on the site and row grid give a core of 2,275.68 x 1,515.78 um. With the cells of `signoff_rebuild_2` (676,938 um2) the utilisation is 52.4%.

**Clock insertion margin.** clk_core routes to 2.641 ns against 2.7. The latest registers hang below the accumulator's and the compensator's clock gates, whose registers lie across half the die; on a trial die 3 um lower the same builder routed to 2.775 ns (runs/clock_leaf_trials.rst, with four leaf-level changes that did not help).

The design is flat, so the check of flat timing across a hierarchy does not apply. The `signoff` command reported nothing that we could not act on, so no row is marked as a tool fault.

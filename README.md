# Aisne-PDAF

Aisne-PDAF is the phase-detect autofocus statistics engine of a stacked image sensor's logic die. It takes four 12-bit samples per cycle from the column readout, bins the left and right phase samples of every PD row, scales each bin by its gain, sums the bins over a band of PD rows and correlates left against right over 32 shifts in eight windows of 128 bins. The curves and their minima leave on a 32-bit valid/ready stream to the embedded-data packer. The block is one flat level, `pdaf_top`, in IHP SG13G2 with its core clock at 125 MHz, with about 31,000 cells and eight SRAM macros.

Release 3.0, the 125 MHz core grade, is **declared at commit 2684a19**, the first commit that holds its run of record's `runs/signoff.csv`. The run of record, `signoff_rebuild_13` (`make signoff SIGNOFF_FLAGS=--record` from a fresh clone of 4a4fe3c, which has the same build inputs, beside the lock, with an empty `build/`), gave **SIGNOFF PASS** with 30 checks at clk_core's 8.0 ns, and every one of the project's own checks passed. `signoff run --release` on the same build, with the checkout at 2684a19, gave **SIGNOFF PASS** with 31 (record 18 of 18) checks. Every macro enable now comes from a flop that the reset clears, each reset net has a designed buffer tree, and the multiplier's select has a flop of its own (runs/speed_grade_paths.rst). Power on the workload at 8.0 ns is **14.47 mW** against 17.4 mW.

Releases 2.0 (commit 0a2c3ae, 118 MHz), 1.3 (dab399b) and 1.1 (13df518) are signed off and rebuild from their own commits beside their own locks. [doc/release_notes.rst](doc/release_notes.rst) gives each release's runs and rebuild steps, [doc/build.rst](doc/build.rst) the make targets and hand-off views, and [runs/table.rst](runs/table.rst) every implementation run. The specification, interface, integration notes, design review and weaknesses are the other documents in `doc/`.

![routed layout of release 3.0](runs/route_rebuild_13.png)

Routed layout of `signoff_rebuild_13`, drawn by `flow/image.tcl` from its final database with the spare-cell groups in yellow. The accumulator banks lie along the north and south edges, the row buffers and gain table on the west, and the curve memory at the north-east corner.

## Targets and results

Every figure is from release 3.0's run of record `signoff_rebuild_13`. Slack, power and the clock figures are read on sign-off's own extraction, and `bench` is the testbench's workload run inside sign-off. Release 2.0's figure (signoff_rebuild_11, clk_core at 8.474 ns) stands beside each row that changed.

| target | limit | release 3.0 | release 2.0 | from |
|---|---|---|---|---|
| clk_core period (func and capture) | 8.0 ns, 0.24 ns setup uncertainty | 8.0 ns | 8.474 ns | lock |
| setup, all modes, slow | no negative slack | +0.110 ns func, +0.111 ns capture, +3.746 ns shift | +0.458 ns | sign-off slack |
| hold, all modes, fast | at least the flow's 0.05 ns margin | +0.101 ns in every mode | +0.109 / +0.087 ns | sign-off slack |
| power on the workload (`power_mw`, typical, func) | at most 17.4 mW | **14.47 mW** | 14.125 mW | sign-off goals |
| row throughput (`row_cycles`) | at most 1,030 clk_core cycles | 1,029 | same | bench |
| band correlation (`band_cycles`) | at most 1,300 | 1,096 | same | bench |
| band latency (`band_latency_cycles`) | at most 2,800 | 2,410 | same | bench |
| crossings and asynchronous inputs | bounded at 7.5 ns | crossings 13 of 13, constrained 26 of 26 | 8.0 ns bound | sign-off crossings, constrained |
| clocks (tree, clock-pin slew at typical, port skew) | sign-off's clocks check | pass, 27 items; clock-pin slew 109.5 ps (at most 150) | 146 ps | sign-off clocks |
| electrical | Liberty's slew, capacitance, fanout; port buffers | 28 of 28 items | 28 of 28 | sign-off electrical |
| static IR drop | at most 3% per rail | 0.058% | 0.062% | sign-off ir |
| DRC and LVS | no marker, no mismatch | pass, pass (SRAMs as black boxes; density not checked) | same | sign-off drc, lvs |
| equivalence, gate simulation | proved, passing | equiv pass, gatesim 24 of 24 | same | sign-off |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% lines, 99.78% branches; 26 of 30 and 19 of 20 | 27 of 30, 19 of 20 | sign-off |
| faults of this design | each turns a passing check into a failing one | 7 of 7 caught | 7 of 7 | sign-off faults |
| cells | estimate 31,000, ceiling 62,000 | 30,793 cells, buffers and ties aside (40,025 after synthesis) | 30,761 | sign-off size |
| die area (outline fixed at RTL freeze) | 3,535,000 to 3,536,000 um2 | 3,535,840 um2 (2,296 x 1,540 um) | same | sign-off goals |
| clk_core and clk_rd insertion, func and capture, slow, 5% OCV | at most 2.7 ns | clk_core 2.107 to 2.323 ns, clk_rd 2.478 to 2.609 ns (func; capture within 0.004 ns), clk_reg 2.099 to 2.359 ns | clk_core 2.117 to 2.330, clk_rd 2.398 to 2.551 ns | `make clock-report` on sign-off's SPEF |
| skew within a domain, macro clock pins included | at most 0.6 ns | clk_core 0.216, clk_rd 0.131, clk_reg 0.260 ns | 0.211 / 0.148 / 0.210 ns | same |
| reset clear arcs | macro enables and addresses settle by the next edge and hold at the launching one | macro enables +2.523 / +0.706 ns (setup slow / hold fast); addresses +2.018 / +0.813 ns | +0.440 / +0.617 ns | `make reset-clear` on sign-off's SPEF |
| OCC simulations at 8.0 ns | two full-width pulses per capture, none at mode changes | pass: RTL, final netlist, and with delays at both corners (limit 3.880 ns, narrowest clk_core phase 3.930 ns) | pass at 8.474 ns | `make occ-sim`, `occ-netlist-sim`, `occ-timed-sim` |
| scan | 8 chains, none crossing a domain | 6 x 842 on clk_core, 278 on clk_rd, 232 on clk_reg; 1,098 shift cycles | same | `make chain-sim` |
| utilisation | 52% at 1.5:1 | 52.9% (692,007 um2 of cells) | 52.6% | `make flow-check-floorplan` |
| spare cells | every logic cell within 250 um of a group | 870 cells in 58 groups; farthest logic cell 230 um | 233 um | `make flow-check-spares` |
| port slack with the outside trees' lag | positive at every corner | worst `crv_ready`, +0.123 ns setup (slow), +0.117 ns hold (fast) | positive | `make port-slack` |
| hand-off views | usable by the top | 96 of 96 arcs within 0.17% | 96 of 96 | `make views-check` |
| four-state reset | no X or Z on control outputs | pass | same | `make reset-sim` |

## Open items

- `signoff/pending` is empty; no row is open as a fault of the `signoff` command.
- The lock's 8.0 ns clk_core is stricter than the requirements' 118 MHz; the block meets both, so no limit is listed as misstated.
- signoff_rebuild_12, the first record run of release 3.0, failed one capacitance on a long scan link, which the ECO now buffers (runs/signoff_rebuild_12.rst).

Known weaknesses, each in [doc/weaknesses.rst](doc/weaknesses.rst):

- Three mutants survive because of the gating RTL, and a better test waits for the locked bench.
- Mutants 3 and 103 of the enable logic survive the bench; the macro trace comparison shows mutant 3.
- The macro trace comparison is simulation over the bench's 12 runs.
- The change stage's weaknesses (tie nets rerouted whole, held stubs, anchor violations passed by place, one-round fallback, simulation comparison, estimated reach).
- Fault (d) cuts one chain link chosen by name.
- The OCC simulation with delays covers the OCCs and clock cells only.
- The views check compares OpenSTA with OpenSTA.
- The outside trees' typical and fast figures and the register port's 2.7 ns are assumed.
- The activity probe's bank list is kept by hand, and the breakdown's clock-pin power is an estimate.

## Test

CI runs `.ci/run`, which calls the test command:

    make test

It runs the reference model's self-test, the unit cases of the change stage and of `scripts/clock_figures.py`, `signoff run --only lock,design,bench,coverage,mutants` at 8.0 ns, the OCC and four-state simulations, the flow through global placement and the spares stage with its guards, the floorplan and spares checks, and `signoff run --early` on the spares database. It took 487 s on a clean clone of 3dbca31 with an empty HOME.

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off command, version 1.6d), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Icarus Verilog 13, Verilator 5, KLayout and Python 3.11. The PDK is IHP SG13G2 in `$PDK_ROOT/ihp-sg13g2`, with the ORFS platform in `$FLOW_HOME/platforms/ihp-sg13g2`. The SRAM macros are read from the PDK's `libs.ref/sg13g2_sram` by path, and nothing of the PDK is copied into the repository.

Only `SIGNOFF PASS` from `signoff run` is sign-off, and `signoff/pdaf_top.toml` is release 3.0's configuration. The design is flat, so the check of flat timing across a hierarchy does not apply. The project's own checks cover what the command does not measure: the OCC pulse simulations, the four-state reset simulation, the scan-chain shift simulation, the clock insertion and skew report, the reset clear arcs, the floorplan and spare-cell checks, the views check and the port slack table.

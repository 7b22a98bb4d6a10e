# Aisne-PDAF

Aisne-PDAF is the phase-detect autofocus statistics engine of a stacked image sensor's logic die. It takes four 12-bit samples per cycle from the column readout, bins the left and right phase samples of every PD row, scales each bin by its gain, sums the bins over a band of PD rows and correlates left against right over 32 shifts in eight windows of 128 bins. The curves and their minima leave on a 32-bit valid/ready stream to the embedded-data packer. The block is one flat level, `pdaf_top`, in IHP SG13G2 with its core clock at 125 MHz, with about 31,000 cells and eight SRAM macros.

Release 3.1 is **declared at commit 1ea15ee**, the first commit that holds its run of record's `runs/signoff.csv`. It mends three faults of release 3.0's RTL and runs the testbench at the requirements' 118 MHz as well as at 8.0 ns:

- `reg_rdata` now changes only at the edge that raises `reg_ack`.
- A row request that is pending when `rst_core_n` ends is taken with its frame-start flag.
- The row request's flags and the band and frame settings can't change under a reset of their own domain while another domain samples them.

The run of record, `signoff_rebuild_14` (`make signoff SIGNOFF_FLAGS=--record` from a fresh clone beside the lock with an empty `build/`, its ECO stage redone at 4835319 and the run finished at 826bd77 with the same build inputs; runs/signoff_rebuild_14.rst), gave **SIGNOFF PASS** with 30 checks, and every one of the project's own checks passed. `signoff run --release` on the same build, with the checkout at 1ea15ee, gave **SIGNOFF PASS** with 31 checks (record 21 of 21). Power on the workload at 8.0 ns is **14.53 mW** against 17.4 mW.

Releases 3.0 (2684a19), 2.0 (0a2c3ae, 118 MHz), 1.3 (dab399b) and 1.1 (13df518) are signed off and rebuild from their own commits beside their own locks. [doc/release_notes.rst](doc/release_notes.rst) gives each release's runs and rebuild steps, [doc/build.rst](doc/build.rst) the make targets and hand-off views, and [runs/table.rst](runs/table.rst) every implementation run. The specification, interface, integration notes, design review and weaknesses are the other documents in `doc/`.

![routed layout of release 3.1](runs/route_rebuild_14.png)

Routed layout of `signoff_rebuild_14`, drawn by `flow/image.tcl` from its final database with the spare-cell groups in yellow. The accumulator banks lie along the north and south edges, the row buffers and gain table on the west, and the curve memory at the north-east corner.

## Targets and results

Every figure is from release 3.1's run of record `signoff_rebuild_14`. Slack, power and the clock figures are read on sign-off's own extraction, and `bench` is the testbench inside sign-off. Release 3.0's figure (`signoff_rebuild_13`) stands beside each row.

| target | limit | release 3.1 | release 3.0 | from |
|---|---|---|---|---|
| clk_core period (func and capture) | 8.0 ns, 0.24 ns setup uncertainty | 8.0 ns | same | lock |
| setup, all modes, slow | no negative slack | +0.216 ns func, +0.216 ns capture, +3.460 ns shift | +0.110 / +0.111 / +3.746 ns | sign-off slack |
| hold, all modes, fast | at least the flow's 0.05 ns margin | +0.099 ns func and capture, +0.091 ns shift | +0.101 ns | sign-off slack |
| power on the workload (`power_mw`, typical, func) | at most 17.4 mW | **14.53 mW** | 14.47 mW | sign-off goals |
| row throughput (`row_cycles`) | at most 1,030 clk_core cycles | 1,029 at 8.0 ns, 1,029 at 8.474 ns | 1,029 at 8.0 ns | bench |
| band correlation (`band_cycles`) | at most 1,300 | 1,096 at both periods | 1,096 at 8.0 ns | bench |
| band latency (`band_latency_cycles`) | at most 2,800 | 2,410 at both periods | 2,410 at 8.0 ns | bench |
| function at the requirements' 118 MHz | the bench passes at 8.474 ns | workload, backpressure and reset runs pass at 8.474 ns | not run | bench |
| crossings and asynchronous inputs | bounded at 7.5 ns | crossings 13 of 13, constrained 26 of 26 | same | sign-off crossings, constrained |
| clocks (tree, clock-pin slew at typical, port skew) | sign-off's clocks check | pass, 27 items; clock-pin slew 119.1 ps (at most 150) | 109.5 ps | sign-off clocks |
| electrical | Liberty's slew, capacitance, fanout; port buffers | 28 of 28 items | same | sign-off electrical |
| static IR drop | at most 3% per rail | 0.055% | 0.058% | sign-off ir |
| DRC and LVS | no marker, no mismatch | pass, pass (SRAMs as black boxes; density not checked) | same | sign-off drc, lvs |
| equivalence, gate simulation | proved, passing | equiv pass, gatesim 24 of 24 | same | sign-off |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% lines, 99.79% branches; 27 of 30 and 20 of 20 | 26 of 30, 19 of 20 | sign-off |
| faults of this design | each turns a passing check into a failing one | 10 of 10 caught | 7 of 7 | sign-off faults |
| cells | estimate 31,000, ceiling 62,000 | 30,857 cells, buffers and ties aside (40,251 after synthesis) | 30,793 | sign-off size |
| die area (outline fixed at RTL freeze) | 3,535,000 to 3,536,000 um2 | 3,535,840 um2 (2,296 x 1,540 um) | same | sign-off goals |
| clk_core and clk_rd insertion, func and capture, slow, 5% OCV | at most 2.7 ns | clk_core 2.126 to 2.371 ns, clk_rd 2.439 to 2.688 ns (func; capture within 0.004 ns), clk_reg 1.943 to 2.155 ns | clk_core 2.107 to 2.323, clk_rd 2.478 to 2.609 ns | `make clock-report` on sign-off's SPEF |
| skew within a domain, macro clock pins included | at most 0.6 ns | clk_core 0.244, clk_rd 0.249, clk_reg 0.213 ns | 0.216 / 0.131 / 0.260 ns | same |
| reset clear arcs | macro enables and addresses settle by the next edge and hold at the launching one | macro enables +3.248 / +0.717 ns (setup slow / hold fast); addresses +2.123 / +0.759 ns | +2.523 / +0.706 ns | `make reset-clear` on sign-off's SPEF |
| OCC simulations at 8.0 ns | two full-width pulses per capture, none at mode changes | pass: RTL, final netlist, and with delays at both corners (limit 3.880 ns, narrowest clk_core phase 3.926 ns) | pass | `make occ-sim`, `occ-netlist-sim`, `occ-timed-sim` |
| scan | 8 chains, none crossing a domain | 6 x 842 or 843 on clk_core, 278 on clk_rd, 249 on clk_reg; 1,099 shift cycles | 232 on clk_reg | `make chain-sim` |
| utilisation | 52% at 1.5:1 | 52.9% (694,612 um2 of cells) | 52.9% | `make flow-check-floorplan` |
| spare cells | every logic cell within 250 um of a group | 990 cells in 66 groups; farthest logic cell 230 um | 870 in 58, 230 um | `make flow-check-spares` |
| port slack with the outside trees' lag | positive at every corner | worst `crv_ready`, +0.229 ns setup (slow), +0.122 ns hold (fast) | +0.123 / +0.117 ns | `make port-slack` |
| hand-off views | usable by the top | 96 of 96 arcs within 0.13% | within 0.17% | `make views-check` |
| four-state reset | no X or Z on control outputs | pass | same | `make reset-sim` |

## Open items

- `signoff/pending` is empty; no row is open as a fault of the `signoff` command.
- The lock's 8.0 ns clk_core is stricter than the requirements' 118 MHz. The block's timing is closed at 8.0 ns, and the bench runs the workload at 8.474 ns and the backpressure and reset runs at both periods, so no limit is listed as misstated.
- clk_rd's latest clock pin is 0.012 ns inside the 2.7 ns insertion limit on sign-off's extraction (0.091 ns in release 3.0); the check passes, with little room for a later change to that tree.
- The bench's other eight runs run at 8.0 ns only, since the bench holds twelve runs at most (runs/bench_118mhz.rst).
- The metal-only change stage of release 1.3 (`flow/change.mk`, `flow/eco_change.tcl`, `flow/eco_route.tcl`, `flow/eco_wires.tcl`, `flow/change_route.sh`, `flow/change_image.tcl`, `flow/settings/change.tcl`, `scripts/eco_*.py`, `scripts/change_timing.*`, `tests/test_change.py`) stays in the tree but is outside the build and CI, since release 3.1 is a new layout from RTL. It runs at commit 6d66602 (`make eco`, `make change-signoff`, `make change-test`), and release 1.3 used it at dab399b.

Known weaknesses, each in [doc/weaknesses.rst](doc/weaknesses.rst):

- Three mutants survive that no port shows (bank B read while unused, a test enable inverted, a register loaded before use); the macro trace comparison shows the first.
- The crossing mends rest on argument: zero-delay simulation can't show the old fault, and sign-off's crossings check judges structure and takes stability from the waivers' reasons.
- The 118 MHz row-start sweep of `+test=backpressure` is set by measurement, and fails its own bracket check if the core's timing moves.
- The macro trace comparison is simulation over the bench's runs.
- The change stage's weaknesses (tie nets rerouted whole, held stubs, anchor violations passed by place, one-round fallback, simulation comparison, estimated reach).
- Fault (d) cuts one chain link chosen by name.
- The OCC simulation with delays covers the OCCs and clock cells only.
- The views check compares OpenSTA with OpenSTA.
- The outside trees' typical and fast figures and the register port's 2.7 ns are assumed.
- The activity probe's bank list is kept by hand, and the breakdown's clock-pin power is an estimate.

## Test

CI runs `.ci/run`, which calls the test command:

    make test

It runs the reference model's self-test, the unit cases of `scripts/clock_figures.py`, `signoff run --only lock,design,bench,coverage,mutants` (the bench at 8.0 ns and 8.474 ns), the OCC and four-state simulations, the flow through detailed placement with the spares stage and its guards, the floorplan check on the global placement and the spares check on the detailed placement, and `signoff run --early` on the spares database. It took 813 s on a clean clone of 2dc5860 with an empty HOME; later commits change only documents.

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off command, version 1.6d), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Icarus Verilog 13, Verilator 5, KLayout and Python 3.11. The PDK is IHP SG13G2 in `$PDK_ROOT/ihp-sg13g2`, with the ORFS platform in `$FLOW_HOME/platforms/ihp-sg13g2`. The SRAM macros are read from the PDK's `libs.ref/sg13g2_sram` by path, and nothing of the PDK is copied into the repository.

Only `SIGNOFF PASS` from `signoff run` is sign-off, and `signoff/pdaf_top.toml` is release 3.1's configuration. The design is flat, so the check of flat timing across a hierarchy does not apply. The project's own checks cover what the command does not measure: the OCC pulse simulations, the four-state reset simulation, the scan-chain shift simulation, the clock insertion and skew report, the reset clear arcs, the floorplan and spare-cell checks, the views check and the port slack table.

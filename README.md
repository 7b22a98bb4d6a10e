# Aisne-PDAF

Aisne-PDAF is the phase-detect autofocus statistics engine of a stacked image sensor's logic die. It takes four 12-bit samples per cycle from the column readout, bins the left and right phase samples of every PD row, scales each bin by its gain, sums the bins over a band of PD rows and correlates left against right over 32 shifts in eight windows of 128 bins. The curves and their minima leave on a 32-bit valid/ready stream to the embedded-data packer. The block is one flat level, `pdaf_top`, in IHP SG13G2 at 118 MHz, with about 31,000 cells and eight SRAM macros.

Release 2.0, a full-layer revision for power, is **declared at commit 0a2c3ae**, the first commit that holds its run of record's `runs/signoff.csv`. The run of record, `signoff_rebuild_11` (`make signoff SIGNOFF_FLAGS=--record` from a fresh clone of 2e59712, which has the same build inputs, beside the lock, with an empty `build/`), gave **SIGNOFF PASS** with 30 checks, the lock and the power goal among them, and every one of the project's own checks passed; `signoff run --release` on the same build, with the checkout at 0a2c3ae (which adds the run's `runs/signoff.csv`), gave **SIGNOFF PASS** with 31 checks. Power on sign-off's workload run is **14.125 mW**, against the limit of 17.4 mW and release 1.1's 20.53 mW, through clock gates of their own for the register banks that load rarely and leaf clock buffers of half the size (runs/power_recovery.rst). The saturating input counters of release 1.3 are in the RTL, and the testbench is release 1.3's.

Releases 1.1 (commit 13df518) and 1.3 (commit dab399b) are signed off and rebuild from their own commits, and [doc/release_notes.rst](doc/release_notes.rst) gives each release's runs and rebuild steps. The specification, interface, integration notes, design review and weaknesses are the other documents in `doc/`, and [runs/table.rst](runs/table.rst) lists every implementation run.

![routed layout of release 2.0](runs/route_rebuild_11.png)

Routed layout of `signoff_rebuild_11`, drawn by `flow/image.tcl` from its final database with the spare-cell groups in yellow. The accumulator banks lie along the north and south edges, the row buffers and gain table on the west, and the curve memory at the north-east corner.

## Targets and results

Every figure is from release 2.0's run of record `signoff_rebuild_11` (`make signoff` from a fresh clone of 2e59712), unless the run column names another. Slack, power and the clock figures are read on sign-off's own extraction. `bench` is the testbench's workload run inside sign-off.

| target | limit | measured | from | state |
|---|---|---|---|---|
| power on the workload run (`power_mw`, typical, func) | at most 17.4 mW (release 1.1: 20.53 mW) | **14.125 mW** (clock cells 3.73, sequential 7.11, combinational 1.98, macros 1.31); baseline 20.70 mW | sign-off goals | met |
| row throughput (`row_cycles`) | at most 1,030 clk_core cycles | 1,029 | bench | met |
| band correlation (`band_cycles`) | at most 1,300 | 1,096 | bench | met |
| band latency (`band_latency_cycles`) | at most 2,800 | 2,410 | bench | met |
| setup, all modes, slow | no negative slack | +0.458 ns func and capture, +3.257 ns shift | sign-off slack | met |
| hold, all modes, fast | at least the flow's 0.05 ns margin | +0.109 ns func, +0.109 ns capture, +0.087 ns shift | sign-off slack | met |
| clocks (tree, clock-pin slew at typical, port skew) | sign-off's clocks check | pass, 27 items; clock-pin slew 146 ps (at most 150) | sign-off clocks | met |
| electrical | Liberty's slew, capacitance, fanout; port buffers | 28 of 28 items | sign-off electrical | met |
| static IR drop | at most 3% per rail | 0.062% | sign-off ir | met |
| DRC and LVS | no marker, no mismatch | DRC pass, LVS pass (SRAMs as black boxes; density not checked) | sign-off drc, lvs | met |
| equivalence, gate simulation, crossings | proved, passing | equiv pass, gatesim 24 of 24, crossings pass | sign-off | met |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100 % (at least 90) lines, 99.778 % (at least 90) branches; 90 % and 95 % of control mutants | sign-off | met |
| faults of this design | each turns a passing check into a failing one | pass: 7 of 7 caught | sign-off faults | met |
| cells | estimate 31,000, ceiling 62,000 | 30,761 cells, buffers and ties aside (39,937 after synthesis) | sign-off size | met |
| die area (outline fixed at RTL freeze) | 3,535,000 to 3,536,000 um2 | 3,535,840 um2 (2,296 x 1,540 um) | sign-off goals | met |
| clk_core and clk_rd insertion, func and capture, slow, 5% OCV | at most 2.7 ns | clk_core 2.117 to 2.330 ns, clk_rd 2.398 to 2.551 ns (func and capture), clk_reg 2.218 to 2.446 ns | `make clock-report` on sign-off's SPEF | met |
| skew within a domain | at most 0.6 ns | clk_core 0.211, clk_rd 0.148, clk_reg 0.210 ns | same | met |
| OCC simulation, RTL and final netlist (zero delay) | two full-width pulses per capture, none at mode changes | 480 sequences, 1,152 captures on each OCC output (RTL) and at 67 clock pins (netlist), 0 violations | `make occ-sim`, `make occ-netlist-sim` | met |
| OCC simulation with the final database's delays | each phase at least half the period less its setup uncertainty | 480 sequences, 1,152 captures at 67 clock pins and 2 OCC outputs, at the slow and fast corners, 0 violations | `make occ-timed-sim` on sign-off's SPEF | met |
| reset clear arcs | macro enables, addresses and unreset flops settle by the next edge and hold at the launching one | macro enables +0.440 / +0.617 ns (setup slow / hold fast); addresses +1.457 / +0.807 ns; unreset flops +2.802 / +0.807 ns | `make reset-clear` on sign-off's SPEF | met |
| scan | 8 chains, none crossing a domain | 6 x 838/839 on clk_core, 278 on clk_rd, 232 on clk_reg; 1,095 shift cycles, all bits through; 61 spare flops off the chains | `make chain-sim` | met |
| utilisation | 52% at 1.5:1 | 52.6% (682,819 um2 of cells, 1,131,532 um2 of macros) | `make flow-check-floorplan` | met |
| spare cells | every logic cell within 250 um of a group | 915 cells in 61 groups, 2.39% of 38,255 logic cells; farthest logic cell 233 um from a group | `make flow-check-spares` | met |
| hand-off views | usable by the top | 96 of 96 arcs within 0.18%, every model read | `make views-check` | met |
| four-state reset | no X or Z on control outputs | 29,462 edge samples over 20,000 cycles | `make reset-sim` | met |

## Open items and weaknesses

`signoff/pending` is empty. No row is open as a fault of the `signoff` command, and no locked limit was found to misstate the requirements.

Fixed for the run of record, from `signoff_rebuild_9`'s own checks (that run passed sign-off at 14.10 mW and failed these two): the reset clear arcs, which the ECO's func session now repairs with the clear arcs timed (runs/reset_clear_repair.rst), and the spares' reach, whose planning now keeps 20 um for later stages (runs/spares.rst). `signoff_rebuild_10`, the record run of ce6bbd2, stopped in the ECO on a dont_touch clock gate's enable net, which 2e59712 fixed.

Known weaknesses, each described in [doc/weaknesses.rst](doc/weaknesses.rst):

- The change stage routes a spare tie net that gives up inputs again whole.
- The change stage leaves stubs of held wire where pruning stops at Via3 and up.
- The change stage passes router violations on a branch's own anchor segment by their place.
- The change stage's second routing round ran only on a bad input, and it has no Metal4 fallback.
- The change's comparison is a simulation of register next states, and sign-off's proofs judge the result.
- The change's reach and tree delay are estimates, and routed timing is what is judged.
- Mutant 107 (109 in the run of record's sample) survives, shown only by a reset between two edges of a stopped test clock.
- Mutants survive because of the gating RTL (3 in the run of record), and a better test waits for the locked bench.
- Fault (d) cuts one chain link, chosen by name, in the detailed-placement database.
- The OCC simulation with delays covers the OCCs and the clock cells, the rest at zero delay.
- The views check compares OpenSTA with OpenSTA, so hold is not checked independently.
- The outside trees' typical and fast figures and the register port's 2.7 ns are assumed.
- The activity probe's bank list is kept by hand against the RTL, and a changed load condition is not caught.
- The flops' clock-pin power in the breakdown is an estimate from Liberty, not sign-off's figure.

## Test

CI runs `.ci/run`, which calls the test command:

    make test

It runs the reference model's self-test, the change stage's unit cases (`tests/test_change.py`), `signoff run --only lock,design,bench,coverage,mutants` on release 2.0's configuration, the OCC and four-state simulations, the flow through global placement and the spares stage with its guards, the floorplan and spares checks, and `signoff run --early` on the spares database. It took 441 s on a clean clone of 23526bf with an empty HOME.

Of the metal-only change stage, only the unit cases run on main. They run `scripts/eco_wires.py` prune and splice and `scripts/eco_map.py` on small made-up inputs, good and bad. The comparison, the Tcl stages, the change's finish, views and own checks, `scripts/change_timing.sh` and the change's sign-off run only when a change is made, with `make eco CHANGE_PATCHES=... CHANGE_NAME=...` and `make change-signoff ... CHANGE_CONFIG=...`, whose configuration is written with the change (doc/specification.rst, Changes on the final database).

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off command, version 1.6d), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Icarus Verilog 13, Verilator 5, KLayout and Python 3.11. The PDK is IHP SG13G2 in `$PDK_ROOT/ihp-sg13g2`, with the ORFS platform in `$FLOW_HOME/platforms/ihp-sg13g2`. The two SRAM macros that the ORFS platform lacks are read from the PDK's `libs.ref/sg13g2_sram` by path, and nothing of the PDK is copied into the repository.

Only `SIGNOFF PASS` from `signoff run` is sign-off, and `signoff/pdaf_top.toml` is release 2.0's configuration. The design is flat, so the check of flat timing across a hierarchy does not apply. The project's own checks cover what the command does not measure: the OCC pulse simulations, the four-state reset simulation, the scan-chain shift simulation, the clock insertion and skew report, the timing of the reset clear arcs, the floorplan and spare-cell checks, the views check and the port slack table.

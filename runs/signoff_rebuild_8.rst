Clean rebuild and sign-off of releases 1.1 and 1.3 (run of record)
===================================================================

A fresh clone of commit 724156d, with the lock folder beside it and ``build/`` empty (a link to a new cache folder), on the machine of signoff_rebuild_7, 4 threads to detailed placement and 8 after. One command ran, ``make signoff SIGNOFF_FLAGS=--record``, from 06:22 to 08:00 (97 minutes). It built release 1.1 from RTL to GDS and its views, then release 1.3's change on that database (patched copy, synthesis, comparison, change stage 40 s, one routing round 214 s, splice and check 4 s, finish, views), ran every own check on both databases, the two sign-off runs side by side, and the changed paths' timing on sign-off's extraction. Its last lines::

    SIGNOFF PASS pdaf_top: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS pdaf_top_saturate: 31 passed; not applicable: rebuilt, levels, record
    own checks exit 0, signoff run exit 0; change own checks exit 0, change signoff run exit 0, change timing on sign-off's extraction exit 0

Release 1.1's DEF is byte for byte the DEF of signoff_rebuild_7 (and so of signoff_rebuild_6), and release 1.3's DEF is byte for byte the working build's (``change_trial``). Both runs wrote their rows of ``runs/signoff.csv``: release 1.1's 16 rows came out unchanged, and the change configuration's 16 rows replaced release 1.2's (commit dab399b). The release runs then ran on the same build with the checkout moved to dab399b, which changes no stage input.

Release 1.1 (``signoff/pdaf_top.toml``)
---------------------------------------

Every figure equals signoff_rebuild_6's: setup +0.3076 ns, hold +0.055819 ns (shift, fast), 39,639 synthesis cells, power 20.533 mW (runs/signoff_rebuild_6.rst has the rest). Shift-mode setup at the slow corner is +3.436 ns here as in signoff_rebuild_6's own report; the records of releases 1.1 and 1.2 and the README had carried release 1.0's +6.821 ns, and now give +3.436 ns.

Release 1.3 (``signoff/pdaf_top_saturate.toml``)
------------------------------------------------

Passed (31): lock, design, size (30,752 cells against 62,000 planned), structure, placement, equiv (against the patched synthesis), grid, antenna, bench (18 of 18, with ``+test=saturate``), parasitics, electrical (28 of 28), slack (57 of 57), corners, frozen (14 of 14), crossings, clocks (27 of 27), constrained, sdc, exceptions, macros, coverage (100% lines, 99.76% branches), routing (6 of 6, no router violation), power, rtl (against the patched RTL), ir, mutants (30 of 30 and 19 of 20; survivor 107, doc/design_review.rst), gatesim (24 of 24), lvs (12 of 12), drc (3 of 3, no marker, density not checked), goals (10 of 10), faults (1 of 1). Not applicable: rebuilt (no committed view is compared), levels (no hardened block), record (rows written).

Frozen figures against ``build/flow/6_final.odb``: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 43, with base layers, placement, ports, pins, outline, clock tree and the layers Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 kept.

Worst slack, sign-off's own extraction:

=======  ================  ============================  ===============
mode     setup, slow (ns)  hold, slow and typical (ns)   hold, fast (ns)
=======  ================  ============================  ===============
func     +0.308            +0.170 and +0.118             +0.071
capture  +0.308            +0.170 and +0.118             +0.071
shift    +3.436            +0.170 and +0.104             +0.056
=======  ================  ============================  ===============

These are release 1.1's worst paths. The changed paths, before and after, in every mode and corner on this extraction are in runs/release_1_3_change.rst: counter setup +1.121 ns at the slow corner (+1.501 before), hold at least +0.255 ns at the fast corner. Power 20.536 mW. Static drop 0.073%. Utilisation 52.8% (689,975 um2 of cells, as release 1.1).

Own checks
----------

Every own check passed on both databases (``build/own-checks.status``: own checks exit 0, change own checks exit 0, change timing on sign-off's extraction exit 0). On release 1.3's database: OCC simulations on the final netlist and with delays at both corners, the chain shift simulation, the four-state reset simulation of the patched input unit, the clock report, the reset clear arcs, the floorplan check, the spares check (17 used, 555 left, 208 tie nets dont_touch), the views check (96 of 96 arcs within 0.15%), the port slack table and the changed paths' timing on the flow's extraction and on sign-off's.

Release runs
------------

With the checkout at dab399b, ``signoff run --release`` on the same build, each configuration with its own ``--out``::

    SIGNOFF PASS pdaf_top: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS pdaf_top_saturate: 32 passed; not applicable: rebuilt, levels

The record check passed 18 of 18 on each, against the rows this run wrote. Both sets of hand-off views were written by this run at 724156d, as each ``manifest.txt`` says, and the views check passed on both.

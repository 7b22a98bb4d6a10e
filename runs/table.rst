Runs
=====

One row for each run that decided something, with its record beside this table. WNS and TNS are setup slack at the slow corner in the func mode. Hold is the worst hold slack over the slow and fast corners, except in the first row, which has ideal clocks and only the slow corner. Area is the standard-cell area without macros or fill. Rows up to ``route_finish`` are the flow's own timing; the ``signoff_*`` rows are the sign-off command's, on its own extraction, over every mode, so their hold is the shift mode's. ``hold_at_macro_pins`` and ``clock_leaf_trials`` ran on a 2,296 x 1,537 um die, 3 um lower than the frozen outline. ``signoff_eco_trial`` failed routing, parasitics, antenna and LVS on the clock trunk's first net, which the ECO's reroute left open, and its DRC was stopped; its record is in ``signoff_first_pass.rst``. ``per_strip_trial`` ran sign-off's slack, electrical, clocks, placement, routing and antenna checks (and, on the ECO's database, DRC, LVS, equivalence, gate simulation, crossings, power, IR drop and faults, which passed; the goals check of that partial run had no bench figures to judge); its records are ``per_strip_trial.rst`` and ``eco_stage.rst``. ``signoff_rebuild_3`` was cut off by a machine shutdown before its sign-off ended; its sign-off row is the release run's on the same build, which failed only the record check against the older ``signoff.csv`` (``signoff_rebuild_3.rst``). ``signoff_rebuild_4`` repeated it on another machine, with the same figures, and is the run of record of release 1.0 (``signoff_rebuild_4.rst``). The release 1.1 rows follow. ``release_1_1_trial`` built the release 1.1 flow at commit 0fd04b8 in a working copy on a machine that was later replaced; its figures were copied from its logs before that (``eco_test_modes.rst``, ``port_budgets.rst``), and the columns marked "not kept" were not copied. Its global-route row read the outside trees' lag from the placement's estimate, which the stage then fixed. ``signoff_rebuild_5`` was the record run of 0fd04b8, cut off with its machine while its sign-off ran; its own checks found the spares' reach and the spare-flop count (``spares.rst``). ``signoff_rebuild_6`` is the run of record of release 1.1 (``signoff_rebuild_6.rst``); its hold column at global route and finish is the flow's func figure, and at sign-off the shift mode's at the fast corner. ``release_1_0_rebuild`` rebuilt release 1.0 from a fresh clone of b28ed0b with ``make signoff`` beside the release 1.1 run, on the same machine: every sign-off figure equalled ``signoff_rebuild_4``'s, every own check passed, and only the record check failed, since b28ed0b carries the ``signoff.csv`` of ``signoff_rebuild_2``; the same build checked out at ebc71fa (same build inputs, no stage redone) then passed ``make signoff`` with 31 checks, record 18 of 18; its database gave the before figures of ``port_budgets.rst``. The release 1.2 rows follow. ``saturate_trial`` is ``make eco`` and a whole sign-off run of the change's configuration on a copy of signoff_rebuild_6's build, which failed only ``frozen`` (base layers) and ``record`` (no row yet), before the pending rows and the change's fault were added; its finish row is the flow's func figure. ``signoff_rebuild_7`` is the run of record of releases 1.1 and 1.2 (``signoff_rebuild_7.rst``): release 1.1's sign-off passed with every figure of signoff_rebuild_6, and release 1.2's is open on the base layers and cells_added alone (``release_1_2_change.rst``). The release 1.3 rows follow. ``change_trial`` is ``make eco`` of release 1.3's change stage on the working build, whose release 1.1 database is byte-identical to signoff_rebuild_7's, with two whole sign-off runs of the change's configuration: the first route failed only routing and DRC (nine Metal2 spacings beside held patches and one Metal3 minimum area), and the route with held patches passed, 32 checks (``release_1_3_change.rst``); its change rows are the design's figures in func of ``scripts/change_timing.sh`` on the flow's extraction, and their DRC count is the router's checker on the changed area. ``signoff_rebuild_8`` is the run of record of releases 1.1 and 1.3 (``signoff_rebuild_8.rst``). The release 2.0 rows follow, each with its power in runs/power_recovery.rst. ``power_baseline`` built release 1.1's RTL with the counters folded in (20.70 mW, runs/power_breakdown.rst). ``gating_trial_1`` was stopped after the clock tree stage, whose latest clk_core pins stood at 3.29 ns on placement parasitics. ``gating_trial_2`` read 14.10 mW and failed hold in shift and one capacitance. ``gating_trial_3`` is gating_trial_2's build from its ECO on, with the ECO's new margins. ``signoff_rebuild_9`` is the run of record of release 2.0's commit d02716b, whose sign-off passed and whose own checks failed the reset clear arcs and the spares' reach (``signoff_rebuild_9.rst``). ``reset_repair_trial`` ran the ECO stage's func session of commit ce6bbd2 on signoff_rebuild_9's capture database, its hold the flow's func figure at the fast corner (``reset_clear_repair.rst``); ``spares_margin_trial``, the spares stage alone on the same run's global placement, has no timing row (``spares.rst``). ``signoff_rebuild_10``, the record run of commit ce6bbd2 from a fresh clone, stopped in the ECO's func session: repair_design could not put a buffer before the GATE pin of ``u_correlate.g_group[0]``'s clock gate, which the session held dont_touch (RSZ-3006); its row is the session's figures before repair, on the flow's extraction. Commit 2e59712 leaves the integrated clock gates free. ``eco_gate_trial`` ran 2e59712's func session on signoff_rebuild_10's capture database (``reset_clear_repair.rst``). ``signoff_rebuild_11`` is the run of record of release 2.0, commit 2e59712 from a fresh clone, whose sign-off and own checks all passed (``signoff_rebuild_11.rst``). The release 3.0 rows follow, at clk_core's 8.0 ns. ``speed_grade_paths`` timed release 2.0's final database with the new constraints on its own sign-off extraction, without a rebuild (``speed_grade_paths.rst``). ``grade_trial_1`` built release 2.0's design at 8.0 ns, and its sign-off row is the corners, parasitics, slack and power checks alone (``grade_trial_1.rst``). ``signoff_rebuild_12`` is the first record run of release 3.0, which failed one capacitance (``signoff_rebuild_12.rst``). ``signoff_rebuild_13`` is the run of record of release 3.0, commit 4a4fe3c from a fresh clone, whose sign-off and own checks all passed (``signoff_rebuild_13.rst``). The release 3.1 rows follow. ``mend_trial_1`` built the mended RTL in the working build, and its sign-off row is every check but DRC, LVS and the bench's, which failed clocks and electrical (``mend_trial_1.rst``). ``mend_trial_2`` rebuilt it from the clock tree stage with the first fixes and was stopped after the ECO; its ECO hold, like mend_trial_1's, is the ``reg_rdata[17]`` port in the flow's two-corner session (``mend_trial_2.rst``). ``signoff_rebuild_14`` is the run of record of release 3.1: a fresh clone of b7981a9, whose ECO stage and everything after it were redone at 4835319, then ran ``make signoff`` at 826bd77 with the same build inputs, and its sign-off and own checks all passed (``signoff_rebuild_14.rst``).

=====================  ==========================  ========  ========  =========  ========  ==========  ===========
run                    stage                       WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC count   area (um2)
=====================  ==========================  ========  ========  =========  ========  ==========  ===========
place_first_pass       detailed place              +0.604    0.000     -0.560     not run   not run     624,012
cts_tree               clock tree, repaired        +0.208    0.000     +0.092     not run   not run     658,909
global_route           global route, repaired      -0.179    -0.346    -0.082     0         not run     664,256
route_finish           detailed route, before ECO  -0.526    -1.046    -0.038     0         0 (router)  664,365
route_finish           ECO and finish              +0.192    0.000     -0.060     0         0 (router)  664,360
rebuild_global_route   global route, gate stopped  -0.283    -0.610    -0.028     0         not run     not read
signoff_first_pass     sign-off, routed block      -0.535    -1.091    -1.888     0         0           664,172
signoff_eco_trial      sign-off, after the ECO     met       0.000     -1.866     0         stopped     664,360
hold_at_macro_pins     global route, repaired      +0.215    0.000     +0.029     0         not run     673,925
clock_leaf_trials      finish, trial die           -0.047    -0.047    +0.001     0         0 (router)  674,001
signoff_clean_rebuild  global route, repaired      +0.165    0.000     -0.011     0         not run     674,035
signoff_clean_rebuild  finish                      +0.314    0.000     -0.013     0         0 (router)  674,405
signoff_clean_rebuild  sign-off, clean rebuild     +0.297    0.000     +0.007     0         0           674,405
signoff_rebuild_2      global route, repaired      -0.019    -0.019    -0.022     0         not run     676,884
signoff_rebuild_2      finish                      -0.013    -0.013    -0.048     0         0 (router)  676,938
signoff_rebuild_2      sign-off                    -0.034    -0.034    -0.013     0         0           676,938
per_strip_trial        global route, repaired      +0.436    0.000     +0.073     0         not run     not read
per_strip_trial        finish, without the ECO     +0.448    0.000     -0.007     0         0 (router)  676,610
per_strip_trial        sign-off, part, no ECO      +0.425    0.000     +0.018     0         not run     676,610
per_strip_trial        ECO and finish              +0.421    0.000     +0.052     0         0 (router)  676,830
per_strip_trial        sign-off, part, after ECO   +0.399    0.000     +0.039     0         0           676,830
signoff_rebuild_3      global route, repaired      +0.436    0.000     +0.073     0         not run     not read
signoff_rebuild_3      ECO and finish              +0.421    0.000     +0.052     0         0 (router)  676,842
signoff_rebuild_3      sign-off, release run       +0.399    0.000     +0.039     0         0           676,842
signoff_rebuild_4      global route, repaired      +0.436    0.000     +0.073     0         not run     not read
signoff_rebuild_4      ECO and finish              +0.421    0.000     +0.052     0         0 (router)  676,842
signoff_rebuild_4      sign-off, run of record     +0.399    0.000     +0.039     0         0           676,842
release_1_1_trial      global route, stale lag     -0.171    not kept  not kept   not kept  not run     not kept
release_1_1_trial      ECO by mode and finish      +0.409    0.000     +0.046     not kept  not kept    not kept
signoff_rebuild_5      own checks, cut off         not kept  not kept  not kept   not kept  not kept    688,904
signoff_rebuild_6      global route, repaired      +0.297    0.000     +0.090     0         not run     688,082
signoff_rebuild_6      ECO and finish              +0.320    0.000     +0.051     0         0 (router)  689,975
signoff_rebuild_6      sign-off, run of record     +0.308    0.000     +0.056     0         0           689,975
release_1_0_rebuild    sign-off, b28ed0b           +0.399    0.000     +0.039     0         0           676,842
saturate_trial         release 1.2 change, finish  +0.320    0.000     +0.051     0         0 (router)  690,044
saturate_trial         sign-off, release 1.2       +0.308    0.000     +0.056     0         0           690,044
signoff_rebuild_7      sign-off, release 1.1       +0.308    0.000     +0.056     0         0           689,975
signoff_rebuild_7      sign-off, release 1.2       +0.308    0.000     +0.056     0         0           690,044
change_trial           release 1.3, first route    +0.321    0.000     +0.051     0         10          689,975
change_trial           sign-off, first route       +0.308    0.000     +0.056     0         10          689,975
change_trial           release 1.3, held patches   +0.321    0.000     +0.051     0         0           689,975
change_trial           sign-off, release 1.3       +0.308    0.000     +0.056     0         0           689,975
signoff_rebuild_8      sign-off, release 1.1       +0.308    0.000     +0.056     0         0           689,975
signoff_rebuild_8      sign-off, release 1.3       +0.308    0.000     +0.056     0         0           689,975
power_baseline         global route, repaired      +0.098    0.000     +0.009     0         not run     not read
power_baseline         sign-off, 96c1c77           +0.151    0.000     +0.055     0         0           687,170
gating_trial_1         clock tree, stopped         not run   not run   not run    not run   not run     not read
gating_trial_2         global route, repaired      +0.030    0.000     +0.089     0         not run     not read
gating_trial_2         sign-off, 69ea921           +0.387    0.000     -0.013     0         0           681,000
gating_trial_3         sign-off, ECO margins       +0.378    0.000     +0.084     0         0           682,330
signoff_rebuild_9      global route, repaired      +0.030    0.000     +0.089     0         not run     not read
signoff_rebuild_9      sign-off, run of record     +0.378    0.000     +0.084     0         0           682,340
reset_repair_trial     ECO func, flow extraction   +0.395    0.000     +0.023     not run   0 (router)  not read
signoff_rebuild_10     ECO func, stopped           +0.495    0.000     -0.013     0         not run     not read
eco_gate_trial         ECO func, flow extraction   +0.473    0.000     +0.098     not run   0 (router)  not read
signoff_rebuild_11     ECO func, flow extraction   +0.473    0.000     +0.098     0         0 (router)  not read
signoff_rebuild_11     sign-off, run of record     +0.458    0.000     +0.087     0         0           682,819
speed_grade_paths      release 2.0 at 8.0 ns       -0.001    -0.001    +0.087     0         0           682,819
grade_trial_1          global route, repaired      +0.048    0.000     +0.101     0         not run     not read
grade_trial_1          ECO and finish              +0.103    0.000     +0.088     0         0 (router)  not read
grade_trial_1          sign-off, part              +0.088    0.000     +0.077     0         not run     not read
signoff_rebuild_12     global route, repaired      +0.121    0.000     +0.100     0         not run     not read
signoff_rebuild_12     ECO func, flow extraction   +0.124    0.000     +0.099     0         0 (router)  not read
signoff_rebuild_12     sign-off, record run        +0.111    0.000     +0.101     0         0           691,980
signoff_rebuild_13     global route, repaired      +0.121    0.000     +0.100     0         not run     not read
signoff_rebuild_13     ECO func, flow extraction   +0.129    0.000     +0.099     0         0 (router)  not read
signoff_rebuild_13     sign-off, run of record     +0.110    0.000     +0.101     0         0           692,007
mend_trial_1           global route, repaired      +0.032    0.000     +0.100     0         not run     not read
mend_trial_1           ECO func, flow extraction   +0.235    0.000     -0.220     0         0 (router)  not read
mend_trial_1           sign-off, part              +0.205    0.000     +0.084     0         not run     694,414
mend_trial_2           global route, repaired      +0.015    0.000     +0.100     0         not run     not read
mend_trial_2           ECO func, flow extraction   +0.041    0.000     -0.224     0         0 (router)  not read
signoff_rebuild_14     ECO second round, flow      +0.229    0.000     +0.101     0         0 (router)  not read
signoff_rebuild_14     sign-off, run of record     +0.216    0.000     +0.091     0         0           694,612
=====================  ==========================  ========  ========  =========  ========  ==========  ===========

``signoff.csv`` beside this table is generated: ``make signoff SIGNOFF_FLAGS=--record`` (``signoff run --record``) wrote it, release 1.1's rows in ``signoff_rebuild_6`` (they were ``signoff_rebuild_4``'s before, and ``signoff_rebuild_7`` wrote them again unchanged) and release 1.2's configuration rows in ``signoff_rebuild_7``, and the sign-off's record check compares later runs with it.

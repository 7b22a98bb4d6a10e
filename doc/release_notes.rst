Release notes
=============

A release of ``pdaf_top`` is the final database, GDS and hand-off views that ``make signoff`` builds from RTL at a named commit. Each release is named by the first commit that rebuilds to SIGNOFF PASS. Its run of record is the clean ``make signoff`` whose figures it carries, and that run may have built an earlier commit with the same build inputs. ``runs/table.rst`` lists every run.

Release 3.1
-----------

Release 3.1 mends three faults of release 3.0's RTL and adds the customer's 118 MHz to the bench, in one full-layer revision built from RTL. The clocks, the limits, the outline, the function at the ports in normal operation and the cycle counts are those of release 3.0.

- ``reg_rdata`` changes only at the edge that raises ``reg_ack``. A status read or a gain write kept the crossed value from the moment its handshake ended, two to four cycles before the acknowledge.
- A row request that is pending when ``rst_core_n`` ends is taken as new, with its frame-start flag. The core now takes no request until its enable synchroniser has filled, nor while an enable rise is pending.
- The row request's flags and the ``BAND_ROWS``, ``FRAME_ROWS`` and ``BLACK_LEVEL`` registers have no asynchronous clear, so that a reset of their domain alone can't change them while another domain samples them. The three registers take their reset values at the first clk_reg edge after the reset.
- The bench runs the workload at 8.474 ns as well as 8.0 ns, and the backpressure and reset runs at both, with a row that starts as soon as a waiting request completes. A monitor checks ``reg_rdata`` on every clk_reg edge of every run.
- The clock tree halves wide leaf groups behind clk_core's gates, and the ECO ends with a second func round on its rerouted result: the driver fix, now for any logic driver, then setup and hold repair (runs/mend_trial_1.rst, runs/mend_trial_2.rst).
- CI's spares check runs on the detailed placement, since global placement can leave a cell over a macro.

The metal-only change stage stays in the tree, outside the build and CI, and runs at commit 6d66602.

Release 3.1 stands at commit **1ea15ee**, the first commit that holds its run of record's ``runs/signoff.csv``. The run of record, **signoff_rebuild_14** (``runs/signoff_rebuild_14.rst``), started as ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of b7981a9 with the lock folder beside it and an empty ``build/``. Its ECO stage and everything after it were redone at 4835319 after the fixes of runs/mend_trial_2.rst, and ``make signoff SIGNOFF_FLAGS=--record`` then ran at 826bd77, which has the same build inputs, with no stage redone. Its sign-off run gave **SIGNOFF PASS** with 30 checks passed, and every own check passed. Setup is +0.216 ns and hold +0.091 ns, and power on the workload at 8.0 ns is **14.53 mW** against 17.4 mW. The bench gives 1,029, 1,096 and 2,410 cycles at 8.0 ns and at 8.474 ns. ``signoff run --release`` on the same build, with the checkout at 1ea15ee, gave **SIGNOFF PASS** with 31 checks (record 21 of 21).

To rebuild release 3.1, beside the present lock::

    git clone REPOSITORY pdaf_top && cd pdaf_top
    git checkout 1ea15ee
    signoff lock
    make signoff                    # with build/ empty
    signoff run signoff/pdaf_top.toml --release --out build/signoff-release

Release 3.0
-----------

Release 3.0 is the 125 MHz core grade, a full-layer revision built from RTL. clk_core runs at 8.0 ns with 0.24 ns of setup uncertainty in func and capture, and every crossing and asynchronous input is bounded at 7.5 ns. The function, the lane count, the outline, the cycle counts and the testbench (release 2.0's, locked) are unchanged. Power on the workload at 8.0 ns is **14.47 mW** against the limit of 17.4 mW.

Release 2.0's routed block, timed at 8.0 ns on its own sign-off extraction, failed in two classes: the multiplier's operand select by 1 ps and the reset clear into ``u_acc_l_a`` A_REN by 19 ps (runs/speed_grade_paths.rst). The changes fix each at its cause:

- Every macro enable pin is driven by a flop that the reset clears, loaded with the enable's next-cycle value, so every access keeps its cycle except the gain-table write, which comes one cycle later (:doc:`specification`, Macro enables; runs/macro_enables.rst).
- The multiplier's select is a flop of its own behind ``u_gate_product``.
- Each reset net gets a bisection buffer tree in the resize stage, in place of the placement's chains of ``sg13g2_buf_1`` (runs/reset_trees.rst).
- The ECO puts a buffer beside a scan flop that drives a slew or capacitance miss (runs/signoff_rebuild_12.rst).

The SRAM reads, the stream port and the read-add-write passed at 8.0 ns and keep their design, and no early macro clock is built.

Release 3.0 stands at commit **2684a19**, the first commit that holds its run of record's ``runs/signoff.csv``. The run of record, **signoff_rebuild_13**, built commit 4a4fe3c, which has the same build inputs (``runs/signoff_rebuild_13.rst``): one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone with the lock folder beside it and an empty ``build/``, from 01:30 to 03:37 (127 minutes). Its sign-off run gave **SIGNOFF PASS** with 30 checks passed, and every own check passed. ``signoff run --release`` on the same build, with the checkout at 2684a19, gave **SIGNOFF PASS** with 31 (record 18 of 18) checks. The first record run, **signoff_rebuild_12** (commit f768d7b), failed one capacitance on a scan link (``runs/signoff_rebuild_12.rst``).

To rebuild release 3.0, beside the present lock::

    git clone REPOSITORY pdaf_top && cd pdaf_top
    git checkout 2684a19
    signoff lock
    make signoff                    # with build/ empty
    signoff run signoff/pdaf_top.toml --release --out build/signoff-release

Release 2.0
-----------

Release 2.0 is a full-layer revision for power, built from RTL. It spends **14.125 mW** on sign-off's workload run (``+test=workload``, func, typical corner), against the limit of 17.4 mW, release 1.1's 20.53 mW and the baseline's 20.70 mW (release 1.1's RTL with the counters folded in, runs/power_breakdown.rst). The saturating ``ROWS_DROPPED`` and ``ROWS_DISCARDED`` counters of release 1.3 are in the RTL itself, and the testbench is release 1.3's, locked. Every other target of release 1.1 holds on its own run of record.

The power comes from three changes, each chosen by a line of the baseline's breakdown (runs/power_recovery.rst has each step's expected and measured saving):

- Twelve clock gates of their own, ``pdaf_clock_gate`` with ``test_se`` on the test enable, for the register banks that load rarely on the free-running clocks: the correlator's sequencer, words, curve writes and counters, the stream's FIFO and output words, the core status snapshot, the accumulator's band records and row counters, and the register block's configuration, gain word and read data. Every register keeps its load condition (:doc:`specification`, Clock gating). The accumulator's word gates open on ``comp_valid``.
- Leaf levels of ``sg13g2_buf_4`` at the flops and ``sg13g2_buf_8`` above, in place of buf_8 and buf_16.
- Placement of the gates: each gate serves registers that lie in one place (the correlator's and the accumulator's band gates are three each), a tap drives eight branches at most, and clk_reg's gates stand in place of its head buffer.

The flow gained one more measured round of macro-pin hold at global route, ECO margins of 0.1 ns for hold and 20% for capacitance, ECO buffers from buf_2 up, and a repair of the reset clear paths in the ECO's func session with the clear arcs timed (runs/reset_clear_repair.rst). The spare groups added for reach are spread, with 20 um of the reach kept for later stages (runs/spares.rst), the project's clock report, reset clear arcs and OCC simulation with delays read sign-off's extraction, and the metal-only change stage stays as the block's tool for a next change. Main no longer builds releases 1.1 and 1.3.

Run of record
~~~~~~~~~~~~~

Release 2.0 stands at commit **0a2c3ae**, the first commit that holds its run of record's ``runs/signoff.csv``. The run of record, **signoff_rebuild_11**, built commit 2e59712, which has the same build inputs (``runs/signoff_rebuild_11.rst``): one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone with the lock folder beside it and an empty ``build/``, from 19:36 to 21:26 (110 minutes). Its sign-off run gave **SIGNOFF PASS** with 30 checks passed, the lock and the ``power_mw`` goal among them, and every own check passed, the clock report, the reset clear arcs and the OCC simulation with delays on sign-off's extraction. ``signoff run --release`` on the same build, with the checkout at 0a2c3ae, gave **SIGNOFF PASS** with 31 checks, record 18 of 18.

Two earlier record runs did not make the release. **signoff_rebuild_9** (commit d02716b, ``runs/signoff_rebuild_9.rst``) passed sign-off at 14.10 mW, and two own checks failed: the reset clear arcs (three accumulator bank enables cleared up to 1.242 ns after the next edge at the slow corner) and the spares' reach (one logic cell 258 um from its nearest group against 250 um). **signoff_rebuild_10** (commit ce6bbd2, with both fixes) stopped in the ECO's func session on a clock gate held dont_touch (RSZ-3006), which 2e59712 fixed (``runs/reset_clear_repair.rst``).

Main builds release 3.0, and the present lock holds release 3.0's limits (clk_core at 8.0 ns), so release 2.0 rebuilds from its own commit beside a lock folder made from that commit's own locked files, as release 1.3 explains below::

    mkdir release_2_0 && cd release_2_0
    git clone REPOSITORY pdaf_top && cd pdaf_top
    git checkout 0a2c3ae
    mkdir -p $LOCK/signoff $LOCK/tb
    for f in signoff/pdaf_top.limits.toml tb/pdaf_tb.sv tb/pdaf_tb_pkg.sv; do
      git show 0a2c3ae:$f > $LOCK/$f
    done
    signoff lock
    make clean
    make signoff
    signoff run signoff/pdaf_top.toml --release --out build/signoff-release

``signoff lock`` must end with ``LOCK PASS`` before the build starts.

Release 1.3
-----------

Release 1.3 makes the saturating input counters of release 1.2 a metal-only change on release 1.1's final database. ``ROWS_DROPPED`` and ``ROWS_DISCARDED`` stop at 65,535, and the core counters keep wrapping (:doc:`specification`, Row and band rules). The function, the patches, the model and the counter rule are release 1.2's, and the patches are in ``eco/`` of commit dab399b. In that commit, release 1.1's RTL, constraints and flow scripts are unchanged, and ``make`` rebuilds release 1.1's database byte for byte.

The change stage was rewritten (:doc:`specification`, Changes on the final database). The spares' reach comes from the counters' setup budget, 486 um for +1.524 ns less a 0.5 ns margin. The discarded counter's cube is a tree of 15 spare gates across groups 45, 19 and 13, and the dropped counter keeps its two gates in group 13, so no cell is added, removed, moved or resized. Only the changed connections are routed, on Metal1 to Metal3, with every other wire held. Nets that gain a pin keep their wire and gain a branch, and nets that lose one lose only the branch to it. The spare tie nets that give up inputs are routed again inside their groups. Sign-off's ``[frozen]`` table holds Via3 and every layer above it, and ``signoff/pending`` is empty. runs/release_1_3_change.rst has the reach, the gates, the masks, the timing and the attempts.

.. figure:: ../runs/change_rebuild_8.png
   :width: 640

   The changed area of release 1.3 in the run of record (``make eco-image``, ``flow/change_image.tcl``), over the placed cells. Group 19 is at the top left, group 13 in the middle and group 45 at the bottom right. Used spares and the unused spares of those groups are highlighted in different colours, the new nets in orange, and the nets that gained a branch in green, drawn whole with their old wire.

Run of record
~~~~~~~~~~~~~

Release 1.3 stands at commit **dab399b**, the first commit that holds the run of record's ``runs/signoff.csv``. The run of record, **signoff_rebuild_8**, built commit 724156d, which has the same build inputs (``runs/signoff_rebuild_8.rst``): one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone with the lock folder beside it and an empty ``build/``, 97 minutes. Release 1.1's DEF came out byte for byte as in signoff_rebuild_6 and signoff_rebuild_7. Every own check passed on both databases, and the changed paths met setup and the hold margin on sign-off's extraction.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - configuration
     - ``make signoff``
     - ``signoff run --release`` on the same build, at dab399b
   * - release 1.1 (``signoff/pdaf_top.toml``)
     - **SIGNOFF PASS**, 30 passed (the lock check among them), with every figure of signoff_rebuild_6
     - **SIGNOFF PASS**, 31 passed, record 18 of 18
   * - release 1.3 (``signoff/pdaf_top_saturate.toml``)
     - **SIGNOFF PASS**, 31 passed (the lock check among them), frozen 14 of 14, goals 10 of 10, ``signoff/pending`` empty
     - **SIGNOFF PASS**, 32 passed, record 18 of 18

Rebuilding
~~~~~~~~~~

Main no longer builds releases 1.1 and 1.3. Each rebuilds from its own commit, beside the lock of its time. Sign-off's lock check compares the project's locked files, ``signoff/pdaf_top.limits.toml``, ``tb/pdaf_tb.sv`` and ``tb/pdaf_tb_pkg.sv``, with the lock folder beside the checkout that ``signoff help`` names. The present lock holds release 2.0's limits and testbench, so a rebuild of release 1.1 or 1.3 beside it fails its lock check by design. A rebuild's checkout therefore goes into a new folder, and its lock folder is made there from the same commit's own locked files, so that the present lock is left as it is. In the commands below ``REPOSITORY`` stands for the project's repository and ``LOCK`` for that lock folder::

    mkdir release_1_3 && cd release_1_3
    git clone REPOSITORY pdaf_top && cd pdaf_top
    git checkout dab399b
    mkdir -p $LOCK/signoff $LOCK/tb
    for f in signoff/pdaf_top.limits.toml tb/pdaf_tb.sv tb/pdaf_tb_pkg.sv; do
      git show dab399b:$f > $LOCK/$f
    done
    signoff lock
    make clean
    make signoff

``signoff lock`` must end with ``LOCK PASS`` before the build starts. At dab399b, ``make signoff`` builds release 1.1's database and views, then release 1.3's change on it and its views, and runs ``signoff run`` on both configurations and every own check on both databases.

Release 1.2 (superseded)
------------------------

Release 1.2 is superseded by release 1.3, which makes the same function as a metal-only change on release 1.1's final database. Release 1.2 rebuilds from its own commit, 8a83478, where ``make`` runs the change stage with new cells allowed (``CHANGE_NEW_CELLS`` is 1 by default in that commit's ``flow/change.mk``). Main no longer builds it.

Release 1.2 makes the two input counters, ``ROWS_DROPPED`` and ``ROWS_DISCARDED``, stop at 65,535 instead of wrapping, since about 1.1 s of sustained backpressure took a wrapping ``ROWS_DROPPED`` back to a few counts (:doc:`specification`, Row and band rules). The four core counters keep wrapping. It was the first functional change after the base layers. It was made on release 1.1's final database as ``make`` rebuilds it, and that database stays untouched. In its commit, release 1.1's RTL, constraints and flow scripts are unchanged, the RTL and testbench changes are patches in ``eco/``, and ``make eco`` builds the change into ``build/saturate``.

Not a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~

**Release 1.2 is not signed off as a metal-only change.** The dropped counter's change sits on two spare gates of group 13, 215 and 218 um from the farthest pin they join. The discarded counter's enable enters its carry chain at bit 4, so no existing prefix term above bit 3 can be reused. Its saturation needs 14 two-input gates, and no free spare gate lies within 250 um of every pin it joins (the two nearest groups hold 12 in all). It was therefore made of seven new cells on fill sites, and no start cell was moved, resized or removed. In that commit, ``signoff/pdaf_top_saturate.toml`` keeps the base layers in its ``[frozen]`` table and holds cells_added at 0 as a goal. Both items stay open in ``signoff/pending`` with the gate count as their reason. Every other check of the change's configuration passes (``runs/release_1_2_change.rst``).

.. figure:: ../runs/change_rebuild_7.png
   :width: 640

   The changed area of release 1.2 in the run of record (``make eco-image``, ``flow/change_image.tcl``), over the placed cells. The two used spare cells of group 13 are near the bottom, the seven new cells beside the discarded counter on the left, and the new nets between them are highlighted. The long net runs to the dropped counter's bits.

Run of record
~~~~~~~~~~~~~

Release 1.2 stands at commit **8a83478**, the first commit that holds the run of record's ``runs/signoff.csv``. It is not a signed-off release while the two rows of ``signoff/pending`` stay open.

The run of record, **signoff_rebuild_7**, built commit 35902db, which has the same build inputs (``runs/signoff_rebuild_7.rst``). A fresh clone of 8d529a8 with the lock folder beside it and an empty ``build/`` ran ``make model-test bench finish views``. It then moved to 35902db, where no stage input changed and no stage was redone, and ran ``make signoff SIGNOFF_FLAGS=--record``. The whole run took 94 minutes. Every own check passed on both databases, and both sets of views were up to date.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - configuration
     - ``make signoff``
     - ``signoff run --release`` on the same build
   * - release 1.1 (``signoff/pdaf_top.toml``)
     - **SIGNOFF PASS**, 30 passed (the lock check among them), with every figure of signoff_rebuild_6
     - **SIGNOFF PASS**, 31 passed, record 18 of 18
   * - release 1.2 (``signoff/pdaf_top_saturate.toml``)
     - **SIGNOFF OPEN**, 29 passed (the lock check among them). Open are ``frozen`` on the base layers and ``goals`` on cells_added, both in ``signoff/pending``
     - fails on its two open rows alone, 30 passed, record 18 of 18

Rebuilding
~~~~~~~~~~

To rebuild both releases, check out 8a83478 and run ``make signoff`` with ``build/`` empty, beside a lock folder made from 8a83478's own locked files as for release 1.3::

    git checkout 8a83478
    make signoff

The later commits up to a53a82e change no stage's output. 3619e83 changes only the comparison's self-test branch, which reruns the comparison to the same patch, and b5d9c61 changes only the views' make rules.

Masks that change
~~~~~~~~~~~~~~~~~

The seven new cells and ten fill cells change the base layers at seven sites beside the discarded counter. The 32 rerouted nets change Metal1 to Metal5 and TopMetal1 with their vias (Via1 to Via4 and TopVia1). A net whose pins change loses its whole wire, and the old wire of one split net reached TopMetal1. Lowering the rerouted nets' top layer stops the router on the old guides (DRT-0155).

Figures
~~~~~~~

Each figure is from signoff_rebuild_7, on release 1.2's database. ``runs/release_1_2_change.rst`` has the change's own figures.

.. list-table::
   :header-rows: 1
   :widths: 20 24 44 12

   * - target
     - limit
     - measured
     - state
   * - input counters stop at 65,535
     - by each cause, held, read through the snapshot, cleared by a clk_rd reset alone, first count 1
     - bench ``+test=saturate`` passes on the patched RTL and on both netlists (gatesim 24 of 24). It fails on release 1.1's RTL (``runs/saturate_tests_on_1_1.rst``, and the faults check, 1 of 1)
     - met
   * - function of the change
     - the database equals the patched synthesis and the patched RTL
     - equiv 6 of 6, rtl 6 of 6. 32 changed registers found, none other
     - met
   * - metal-only change
     - base layers unchanged, no cell added
     - 7 cells added on fill sites, 0 moved, resized or removed. Base layers differ at 7 sites
     - **open** (``signoff/pending``)
   * - start cells, ports, pins, outline, clock tree
     - unchanged
     - unchanged (``frozen``, 5 of 6 items)
     - met
   * - nets rerouted
     - those whose pins change and what the router moves beside them
     - 32 (29 and 3), no clock net
     - met
   * - setup, all modes, slow
     - no negative slack
     - +0.308 ns, release 1.1's path. The changed counters at +1.360 ns (flow's extraction)
     - met
   * - hold, all modes and corners
     - no negative slack, 0.05 ns margin at the fast corner
     - +0.071 ns fast in func and capture, +0.056 ns in shift (release 1.1's paths). New nets at +0.425 ns fast
     - met
   * - clock insertion and skew
     - 2.7 ns, 0.6 ns
     - unchanged: clk_core 2.126 to 2.322, clk_rd 2.390 to 2.503, clk_reg 2.186 to 2.385 ns
     - met
   * - electrical, IR drop, DRC, LVS
     - as release 1.1
     - 28 of 28. 0.073% and 0.050%. No marker in 862 rules. 161,559 instances, no fault
     - met
   * - crossings, scan chains, OCC
     - as release 1.1
     - crossings 13 of 13. 8 chains, 1,095 shift cycles. OCC with and without delays, 0 violations
     - met
   * - spares
     - used and left per region
     - 2 used, 570 left (108 in the compensator region)
     - recorded
   * - cells and power
     - not bounded
     - 30,752 cells, 20.53 mW
     - recorded
   * - hand-off views
     - usable by the top
     - written into ``build/saturate/flow/views`` with their manifest. Views check 96 of 96 arcs within 0.15%
     - met

Release 1.1
-----------

Release 1.1 is commit **13df518**, the first commit that rebuilds to SIGNOFF PASS. The RTL is unchanged since release 1.0. The README's target table gives its figures.

Run of record
~~~~~~~~~~~~~

The run of record, **signoff_rebuild_6**, built commit c6ee5c0 (``runs/signoff_rebuild_6.rst``). It ran ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone with the lock folder beside it and an empty ``build/``, which built the design from RTL to GDS, wrote the hand-off views, ran every own check and ran the whole ``signoff run``. It ended with **SIGNOFF PASS** (30 passed, the lock check among them, with frozen, rebuilt, levels and record not applicable) and every own check passing, in 102 minutes. ``signoff run signoff/pdaf_top.toml --release`` on the same build then passed as well (**SIGNOFF PASS**, 31 passed, the record check 18 of 18 against the ``runs/signoff.csv`` that the run of record had written).

c6ee5c0 itself carries release 1.0's ``runs/signoff.csv``, so a rebuild of it fails the record check. 13df518 adds the run's own ``runs/signoff.csv``, and no file that the build reads changed between the two commits apart from the picture script. The run of record of release 1.2, signoff_rebuild_7, rebuilt release 1.1's database byte for byte (the same DEF) and passed its sign-off and release run again.

Rebuilding
~~~~~~~~~~

Main no longer builds release 1.1. It rebuilds from its own commit, 13df518, beside a lock folder made from that commit's own locked files, as release 1.3 explains::

    mkdir release_1_1 && cd release_1_1
    git clone REPOSITORY pdaf_top && cd pdaf_top
    git checkout 13df518
    mkdir -p $LOCK/signoff $LOCK/tb
    for f in signoff/pdaf_top.limits.toml tb/pdaf_tb.sv tb/pdaf_tb_pkg.sv; do
      git show 13df518:$f > $LOCK/$f
    done
    signoff lock
    make clean
    make signoff

At the commits of releases 1.2 and 1.3, ``make signoff`` builds release 1.1's database first and then that release's change on it, and ``make finish views`` stops at release 1.1.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Each change has its record under ``runs/``.

Port budgets against the outside trees (``runs/port_budgets.rst``)
   Release 1.0 counted every port budget from the block's own mean clock arrival, so a packer or readout tree built to the requirements' 2.7 ns would have eaten the stream outputs' hold slack. On release 1.0's layout 37 ps were left at the fast corner, and ``reg_ack`` was at -0.094 ns at the slow corner. The SDC now takes the outside trees at 2.70, 1.73 and 1.13 ns at the slow, typical and fast corners (the requirements' figure scaled as the block's own clk_core tree scales). It adds their lag behind the reference register to the input maximum of ``pix_*``, ``crv_ready`` and the register inputs, and makes the output minimum of ``crv_*``, ``reg_ack`` and ``reg_rdata`` the negative lag. The flow repairs against the same SDC, so the top needs no repair on these ports if its trees keep to those figures (:doc:`integration`, Port budgets). ``make port-slack`` reports each port group's slack per mode and corner.

Spare cells (``runs/spares.rst``)
   52 groups of 15 cells (780 cells, 2.05% of the final logic cells) are placed after global placement by region and by reach. They are named ``spare_g*``, with inputs tied and outputs open, kept from repair and off the scan chains. ``make flow-check-spares`` checks them. The mix and the reasons are in :doc:`specification` (Spare cells).

Hold repair in every mode (``runs/eco_test_modes.rst``)
   The ECO on the routed database runs one session per mode, shift and capture before func, each on extracted parasitics with its own reroute, so shift reaches the 0.05 ns margin as func does.

OCC simulation with delays (``runs/occ_timed.rst``)
   ``make occ-timed-sim`` simulates the two OCCs and the clock cells to 94 clock pins with the final database's SDF at the slow and fast corners, and measures every pulse's high and low phase. It found the row buffers' A_CLK low phase 5 ps short at the slow corner on release 1.0's database, and the clock-tree stage now runs clk_rd's largest root delay cell on the inverted clock.

Views check on both edges (``runs/views_check_edges.rst``)
   ``make views-check`` compares input hold arcs and min clock-to-output arcs beside the setup arcs, 96 arcs in the nine models.

Smaller fixes
   The floorplan check and the chain simulation count the spare flops apart from the chains. The global-route and shift-hold stages estimate parasitics before they read the SDC, since the lag is taken from the tree's arrivals.

Release 1.0
-----------

Release 1.0 is commit **ebc71fa**, the first commit that rebuilds to SIGNOFF PASS. Its run of record, **signoff_rebuild_4** (``runs/signoff_rebuild_4.rst``), built commit b28ed0b. Its record file, ``runs/signoff.csv`` as signoff_rebuild_4 wrote it, and its README were committed after that run, up to ebc71fa, which changes no build input.

The RTL has been frozen since the first full pass, and a later change names the report that called for it. The per-strip bank-select copies and the split clock gates (commit 9d9bfe3) are the changes since the freeze, with the slack report and the clock report as their reasons (``runs/per_strip_trial.rst``). The outline was fixed at the freeze (:doc:`specification`, RTL freeze).

Rebuilding
~~~~~~~~~~

To rebuild release 1.0, check out ebc71fa and run ``make signoff`` with ``build/`` empty, beside a lock folder made from ebc71fa's own locked files as for release 1.3::

    git checkout ebc71fa
    make signoff

At b28ed0b itself the same build passes every check but the record check, which compares with the ``runs/signoff.csv`` of an earlier run. The rebuild ``release_1_0_rebuild`` (a fresh clone of b28ed0b, ``make signoff``, 87 minutes on the machine of signoff_rebuild_6) repeated every figure of signoff_rebuild_4 to the last digit (setup 0.39881 ns, hold 0.038854 ns, power 20.516 mW, 39,639 cells) with every own check passing. It failed only ``record``, with setup 0.39881 ns against the -0.03398 ns of signoff_rebuild_2 and 22,606 excepted endpoints against 22,584. The same checkout then moved to ebc71fa and ran ``make signoff`` again. No stage was redone, since the build inputs were the same, and it ended with **SIGNOFF PASS**, 31 passed, the lock and record checks among them (record 18 of 18), and every own check passing, in 36 minutes.

Building and hand-off views
===========================

The repository builds with ``make`` from its own checkout and the installed tools. Stages write their databases under ``build/``, which may be a link to a cache folder, and rerun only when the content of an input changes. The flow runs 4 threads up to detailed placement and 8 after, pinned, so a rebuild repeats.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make bench``
     - the bench, coverage and mutants through ``signoff``
   * - ``make flow-place``
     - synthesis, floorplan, scan, power grid, placement and spares
   * - ``make finish``
     - clock trees, shift-mode hold, global and detailed routing, the ECO on extracted parasitics in shift, capture and func, fill and GDS
   * - ``make views``
     - the hand-off views of the final database into ``build/flow/views``
   * - ``make own-checks``
     - the project's own checks, also one by one: ``occ-sim``, ``occ-netlist-sim``, ``occ-timed-sim``, ``reset-sim``, ``chain-sim``, ``clock-report``, ``reset-clear``, ``flow-check-floorplan``, ``flow-check-spares``, ``views-check``, ``port-slack``; the clock report, reset clear arcs and OCC timed simulation read sign-off's SPEF in ``build/signoff/parasitics``
   * - ``make signoff``
     - a clean build to GDS and views, then ``signoff run`` beside the own checks, and the checks that read sign-off's extraction after it; fails if any fails. ``SIGNOFF_FLAGS=--record`` writes runs/signoff.csv
   * - ``make timing-classes``
     - the paths near a setup or hold miss in every mode, grouped by launch and capture unit, on the final database and sign-off's extraction, into ``build/timing-classes``
   * - ``make flow-image IMAGE_STAGE=routed``
     - the picture of the final database into ``build/flow/reports/routed.png``
   * - ``scripts/power_breakdown.py``, ``tests/activity/run.sh``
     - the power breakdown of a sign-off folder, and the RTL activity probe on the workload run

Hand-off views
--------------

``make views`` writes these views from the final database and its extraction into ``build/flow/views``. No view is committed.

- ``pdaf_top.gds`` and the LEF abstract ``pdaf_top.lef``
- ``pdaf_top.v``, the final netlist, and ``pdaf_top_{slow,typ,fast}.spef``
- ``pdaf_top_{func,shift,capture}.sdc``, each self-contained, with clocks, case analysis, port budgets, crossings and every exception with its reason
- ``pdaf_top_{func,shift,capture}_{slow,typ,fast}.lib``, nine Liberty models, each written in an OpenROAD session of its own with one corner loaded
- ``pdaf_top_clocks.rpt``, insertion per domain in every mode at the slow and fast corners
- ``manifest.txt``, the database and commit that each view came from

``make views-check`` reads every model, the LEF and each SDC, and compares the models' port arcs with the block's own timing within 2%. doc/integration.rst says what each view leaves out.

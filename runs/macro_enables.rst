Macro enables from flops and the multiplier select
==================================================

Class: reset clear into the macro enables (-0.019 ns at ``u_acc_l_a`` A_REN on release 2.0's block at 8.0 ns) and the multiplier select (-0.001 ns at ``u_compensate.low_odd[17]``), both in runs/speed_grade_paths.rst.

The clear used to reach A_REN through the bank flag ``band_bank`` and four gates of the accumulator's pin logic, 4.4 ns after the flag's RESET_B. Every macro enable pin is now driven by a flop that the domain's reset clears, loaded with the enable's value for the next cycle (:doc:`../doc/specification`, Macro enables). The single-port wrappers take ``men``, ``wen`` and ``ren``, so the gates that formed A_WEN and A_REN are gone. The multiplier's operand select is a flop of its own, ``right_phase``, behind ``u_gate_product`` (Multiplier select).

Enable pins
-----------

=================================================  ==============================  ==========================================================
pins                                               flop                            loaded with
=================================================  ==============================  ==========================================================
``u_acc_*_a`` A_MEN, A_WEN, A_REN                  ``acc_l_a_*``, ``acc_r_a_*``    bank A's select, pattern and correlator read, next cycle
``u_acc_*_b`` A_MEN, A_WEN, A_REN                  ``acc_l_b_*``, ``acc_r_b_*``    the same for bank B
``u_gain`` A_MEN                                   ``gt_men``                      ``read_now_next | gain_write``
``u_gain`` A_WEN                                   ``gt_wen``                      ``gain_write``, so the write comes one cycle later
``u_gain`` A_REN, ``u_rowbuf_*`` B_MEN and B_REN   ``rb_rd_en``                    ``row_start_next | (reading_next & ~read_now)``
``u_rowbuf_*`` A_MEN and A_WEN                     ``u_input.rb_wr_en``            unchanged, already a flop
``u_curve`` A_MEN                                  ``cm_men``                      ``cw_en_next || read_request_next``
``u_curve`` A_WEN                                  ``u_correlate.cw_en``           unchanged, already a flop
``u_curve`` A_REN                                  ``cm_ren``                      ``read_request_next && !cw_en_next``
=================================================  ==============================  ==========================================================

The left and right copies of each bank's flops carry ``keep``, since synthesis merged them otherwise and the strips lie 1,100 um apart. The gain write can't keep its cycle, because its flop would have to read the first stage of ``u_gain_sync``. It is made from the flops in the cycle after ``gain_write``, ``gain_ack`` rises with the write, and a row start in the decision cycle or the next holds it back (:doc:`../doc/design_review`, C1).

Macro pin traces
----------------

``scripts/macro_trace_compare.sh`` builds the locked testbench with Verilator on release 2.0's RTL (0a2c3ae) and on this one, runs all 12 bench runs of ``design.json`` on each at ``+period_ns=8.0`` with seed 1, and prints every macro input pin (MEN, WEN, REN, ADDR, DIN, BM, each port) at each rising edge of its clock. The reference gets ``tests/cases/trace/gain_write_late.patch``, which moves its gain write one cycle later in the same way::

    workload: identical, 527160 lines
    ...
    saturate: identical, 3481676 lines
    TRACE PASS: 12 runs identical, 16734242 lines

Against plain 0a2c3ae all 12 runs differ. In 10 of them every other macro's pins are identical and each gain write appears 8 ns later with the same pins. In ``resets_registers`` there are 620 gain writes instead of 622, since release 2.0 twice wrote just before a core reset and the bench then repeated the write. In ``gains`` the later acknowledge shifts the register port's timing, so the runs part from the first write on.

The comparison was seen to fail: a scratch copy with ``acc_l_a_ren`` one cycle late differed in all 12 runs (and failed the bench), and a reference with ``tests/cases/trace/read_with_write.patch``, whose wrapper enables a read with every write, failed with ``MACRO CONFLICT`` lines in all 12 runs (``TRACE FAIL: 12 of 12 runs differ, 12 runs with problems``).

Bench, mutants and simulations
------------------------------

``make bench`` on the branch (before it joined main): bench 18 of 18 (row 1,029, band 1,096, latency 2,410 cycles), coverage 100% lines and 99.78% branches, mutants 26 of 30 (bar 26) and 19 of 20 control. The survivors:

==========  ============================================================  ==================
mutant      what                                                          release 2.0
==========  ============================================================  ==================
1           ``u_regs.gain_high[18]`` hold path stuck                      the same
9           test enable inverted at ``u_gate_curve``'s SCE                was 10
31          ``u_correlate.left_bin`` never reset                          was 30
3           ``start`` stuck at 1 in ``add_b_next``                        new logic
103         ``read_addr == 15`` inverted in ``row_release`` (control)     newly drawn
==========  ============================================================  ==================

Mutant 3 adds bank B reads whose data no sum uses, so no port of the bench shows it. The macro trace comparison does (below). ``make occ-sim`` and ``make reset-sim`` pass, and a probe on the enable pins in the four-state run found none unknown after the reset synchroniser's first edge.

Mutant 3 against the traces
---------------------------

A scratch clone of main with mutant 3 applied by hand (``assign add_b_next = 1'b1 ? ...``) was run through ``scripts/macro_trace_compare.sh``:

Every bench run passed on it, and 11 of the 12 traces differed from release 2.0's, each with the extra bank B reads (``disparity`` alone was identical)::

    workload: traces differ (527160 reference lines, 527160 current), first differences:
    ...
    TRACE FAIL: 11 of 12 runs differ, 0 runs with problems

So the comparison catches what the locked bench can't see here. It is not part of sign-off's mutants check, which draws on the bench alone.

What was not run here
---------------------

Crossings, equivalence and the implementation flow ran in the run of record, not on the branch.

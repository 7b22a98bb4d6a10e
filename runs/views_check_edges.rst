Views check on both edges
=========================

Release 1.0's views check compared one input setup arc and one output clock-to-output arc of each Liberty model with OpenSTA's timing of the flat block. Once the port budgets allow for the outside trees, the top relies on the models' hold side at the ports, so ``make views-check`` (scripts/views_check.tcl, scripts/views_check_model.tcl) now compares four kinds of arc per mode and corner:

=======  ====================  ============================  ===============================  =============================
mode     setup                 hold                          clock to output, max             clock to output, min
=======  ====================  ============================  ===============================  =============================
func     ``pix_data[0]``       ``pix_valid``, ``crv_ready``  ``crv_data[0]``                  ``crv_valid``, ``reg_ack``
capture  ``reg_wdata[0]``      ``pix_valid``, ``crv_ready``  ``reg_rdata[0]``                 ``crv_valid``, ``reg_ack``
shift    ``test_si[0]``        ``test_si[5]``                ``test_so[0]``                   ``test_so[3]``
=======  ====================  ============================  ===============================  =============================

On the block side, an input's hold value is the capture clock latency less the data delay plus the register's hold check, the largest over the port's paths to its clock, as write_timing_model takes it; min clock-to-output is the earliest arrival at the port. Each arc is timed against its own clock only, and a missing arc or a port that the block cannot time fails the check. The difference is taken of the block's value, with a floor of 0.1 ns, and must stay within 2%. In shift, ``test_si[5]`` and ``test_so[3]`` were chosen as the scan ports with the largest hold requirement and the shortest clock-to-output at the fast corner.

On the views of release 1.0 (``signoff_rebuild_4``) the check compared 96 of 96 arcs, the worst within 0.22% (capture, typical, ``reg_ack`` min clock-to-output on scan_clk), in 99 s. The hold arcs matched to the last digit and the min clock-to-output arcs within 0.22%::

    pass  arcs  96 of 96 compared, worst 0.22% (capture_typ output min reg_ack fall (scan_clk)), tolerance 2.0% of the block's value or of 0.100 ns

It was seen to fail on a copy of the views in which ``tests/cases/views_hold_shifted.sh`` raised ``pix_valid``'s rising hold in the func slow model by 10% (1.27102 to 1.39812 ns)::

    FAIL  arc func_slow  hold pix_valid rise (clk_rd)  model 1.3981  block 1.2710 ns  10.00%

What the check does not show: write_timing_model gives each output one clock-to-output arc, from its longest path, so the min rows time that arc for min against the block's shortest path (the model was up to 4.6 ps late on ``reg_ack`` on the views of release 1.0 and 4.4 ps on those of ``signoff_rebuild_6``, which is optimistic for hold at the top); the block side uses the same formula as the model writer on the same timing data, so hold is not checked against an independent analysis; derates, uncertainty and driving cells are left out on both sides; and only the listed ports are compared.

Run of record
-------------

On the views of ``signoff_rebuild_6`` (commit c6ee5c0, ``make views-check`` in its own checks) the check passed 96 of 96 arcs, the worst within 0.15%::

    pass  arc func_fast                 output min reg_ack rise (clk_reg)        model   1.6135  block   1.6118 ns    0.11%
    pass  arc shift_fast                hold test_si[5] rise (scan_clk)          model   0.6543  block   0.6543 ns    0.00%
    pass  arc capture_slow              hold pix_valid rise (clk_rd)             model   1.2585  block   1.2585 ns    0.00%
    pass  arcs                          96 of 96 compared, worst 0.15% (capture_typ output min reg_ack rise (scan_clk)), tolerance 2.0% of the block's value or of 0.100 ns
    views check: pass

Each of the nine models was written in a session with one corner loaded (flow/views.tcl), so the fast models carry the fast corner's clock-to-output.

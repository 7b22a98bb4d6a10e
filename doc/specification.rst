Aisne-PDAF specification
========================

Aisne-PDAF reduces the phase-detect (PD) rows of a stacked image sensor to per-window disparity curves. The column readout delivers four 12-bit samples per cycle on clk_rd. The block drops image rows, subtract the black level, bin sample pairs and keep one row of bins per phase in a two-port row buffer. On clk_core each bin is scaled by its gain, summed over the PD rows of a band, and the band's left bins are correlated against its right bins over 32 shifts in eight windows of 128 bins. The curves and their minima leave on a valid/ready stream to the embedded-data packer. Registers on clk_reg configure the engine and hold the gain table's write path and status counters.

The block is one flat level, ``pdaf_top``, in IHP SG13G2 with clk_core at 125 MHz, with about 31,000 cells and eight SRAM macros. Ports and registers are specified in :doc:`interface`. The Python reference model in ``model/pdaf_model.py`` computes everything on this page that has a number in it.

Data formats
------------

A PD row has 4,096 columns, delivered in 1,024 beats. In every beat the four samples of ``pix_data`` are:

=========  ==============  =====
bits       sample          phase
=========  ==============  =====
[11:0]     lane 0          left
[23:12]    lane 1          right
[35:24]    lane 2          left
[47:36]    lane 3          right
=========  ==============  =====

Beat ``b`` (0 to 1,023) gives left bin ``b`` and right bin ``b``. A bin is the sum of its two samples after black-level subtraction, each clamped at zero, so it is 13 bits wide::

    left[b]  = max(lane0 - BLACK_LEVEL, 0) + max(lane2 - BLACK_LEVEL, 0)
    right[b] = max(lane1 - BLACK_LEVEL, 0) + max(lane3 - BLACK_LEVEL, 0)

The gain table holds one 12-bit unsigned gain for every bin of each phase, in 2.10 format (1,024 is unity, 4,095 is 3.999). The compensated bin is the product shifted right by ten places and truncated, which fits in 15 bits::

    comp[b] = (bin[b] * gain[b]) >> 10

The accumulator holds, for each bin and phase, the sum of the compensated bins over the rows of a band. A band has at most 255 rows, so a sum stays at or below 255 x 32,752 = 8,351,760 and fits in 24 bits.

For window ``w`` (0 to 7) and shift ``s`` (-16 to +15) the curve value is the sum of absolute differences::

    C[w][s] = sum over i = 128w .. 128w+127 of | L[i] - R[clamp(i + s, 0, 1023)] |

Right bins beyond the row's ends take the value of the nearest end bin (bin 0 or bin 1,023). A zero there would add the whole bin level to the outer lanes of windows 0 and 7 and move their minima. A curve value reaches at most 128 x 8,351,760 = 1,069,025,280, which needs 30 bits. For each window the minimum value and its shift are found, and where several shifts share the minimum the most negative one wins.

Row and band rules
------------------

Rows
~~~~

A row is a run of consecutive cycles with ``pix_valid`` high and an unchanged ``pix_tag``. It ends at the first cycle with ``pix_valid`` low or with another tag, and a beat with another tag starts the next row. The readout keeps ``pix_valid`` high for the whole of a row. ``pix_tag`` marks the row:

=======  ==========================================
pix_tag  row
=======  ==========================================
00       image row, dropped
01       PD row
10       reserved, dropped like an image row
11       PD row that starts a PD frame
=======  ==========================================

Only a PD row with exactly 1,024 beats is used. A shorter or longer one is discarded and counted in ``ROWS_DISCARDED``. From release 1.2 on, ``ROWS_DROPPED`` and ``ROWS_DISCARDED`` stop at 65,535 rather than wrap. A PD row comes at most once in two readout rows of 1,024 beats at 120 MHz, so about 58,600 PD rows a second can reach the input, and 1.1 s of sustained backpressure would take a wrapping ``ROWS_DROPPED`` past 65,535 to a count that reads as a few drops. Releases 1.0 and 1.1 wrap. The input stops writing the row buffer after the 1,024th beat, so a long row never wraps. The spacing applies to PD rows of 1,024 beats. Rows of other lengths may come at any spacing.

The row buffer holds one row. After a row ends with 1,024 beats the input raises a row request to clk_core. The core takes it, reads the row at one word every two cycles and releases the row buffer once it has read the first 16 words, so the next row's first write comes at least 16 words behind the reads. Both sides then move at two cycles per word. At 8.0 ns clk_core is the faster clock, and the lead grows over a row. At the requirements' 118 MHz (8.474 ns) clk_core is the slower clock, and over the 512 words of a row the writes gain about 8.5 words (512 x 2 x 0.141 ns against 16.9 ns a word), which leaves about 7 words of the 16. A PD row whose first beat arrives while the previous request has not completed is dropped whole and counted in ``ROWS_DROPPED``, so a row that waits for the core is never overwritten.

Frames
~~~~~~

A PD frame starts at a row tagged 11. From that row on, the input counts the PD rows of the frame, dropped and discarded rows included. The row whose count equals ``FRAME_ROWS`` is the frame's last row and carries the last-row flag in its request. With ``FRAME_ROWS`` at 0 no row is flagged. Rows beyond ``FRAME_ROWS`` are ordinary rows of the same PD frame, and their bands go on with its frame number and band numbers.

A frame start is held in a sticky flag from the first beat of the frame-start row, whatever then happens to that row, and travels with the next request. The core closes any open band before it adds the row of that request, so a lost frame-start row cannot merge two frames into one band.

When the frame's last row is dropped or discarded, the input still owes the core the end of the frame. It then sends a close request that carries no row, held until the handshake is free, and the core closes the open band without adding a row. A close request that finds no open band does nothing, so that frame has no band marked as its end. A close request never carries the frame-start flag, which stays pending for the next row's request. Without it the last band of the last PD frame would wait for the next image frame.

Bands
~~~~~

A band is ``BAND_ROWS`` consecutive accepted PD rows (1 to 255; a value of 0 acts as 1). The core closes the open band:

- before adding a row whose request carries the frame-start flag,
- after adding a row, once the band holds ``BAND_ROWS`` rows,
- after adding a row that carries the last-row flag,
- at a close request.

A band closed by a last-row flag or by a close request is marked as the frame's end in its header. A closed band is correlated and streamed with its own row count, so the last band of a frame may be short. The header also carries the band's number within its PD frame (0 for the first band) and the PD frame number, which counts the frame-start flags that the core has received since it was last enabled or reset, starting at 0.

Accumulation
~~~~~~~~~~~~

The accumulator has two banks, A and B, each made of a left and a right 512x64 macro. One bank accumulates the open band while the other is correlated. Each word holds two 24-bit sums (bin 2w in bits [23:0], bin 2w+1 in bits [47:24], bits [63:48] zero). The first row of a band writes its compensated bins without reading. Every later row reads, adds and writes.

Correlation
~~~~~~~~~~~

The correlator takes a closed band once it is free and the stream has read the previous band's last word. It reads one left and one right bin per cycle. All ``LANES`` lanes take the same left bin ``L[i]``, and lane ``s`` takes ``R[i + s]`` from a 32-entry delay line of right bins, so the right bins are read 15 ahead of the left ones. The delay line is filled with the clamped bins ``R[-16]`` to ``R[15]`` before the first left bin. At the end of each window every lane's sum moves to its snapshot register and the lanes start the next window at once. The snapshots are written to the curve memory one per cycle while the minimum and its shift are found in the same pass.

The curve memory holds one band:

================  ==========================================
address           contents
================  ==========================================
34w + s + 16      ``C[w][s]``, zero-extended to 32 bits
34w + 32          minimum of window ``w``
34w + 33          its shift, as a 32-bit two's-complement value
================  ==========================================

That is 272 words for a band. Correlator writes take priority over stream reads.

Stream
~~~~~~

For each band the stream sends a header word, then the 272 curve-memory words in address order, with ``crv_last`` on the last, 273 transfers in all. A transfer takes place in a cycle with both ``crv_valid`` and ``crv_ready`` high. Header:

=======  =================================================
bits     field
=======  =================================================
[7:0]    rows in the band
[15:8]   band number within the PD frame, modulo 256
[23:16]  PD frame number, modulo 256
[24]     the band ends its PD frame
[31:25]  zero
=======  =================================================

Enable and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

The configuration registers (``BAND_ROWS``, ``FRAME_ROWS``, ``BLACK_LEVEL``) and the gain table are written only while ``CTRL.enable`` is low. Each functional domain copies the configuration when its synchronised enable rises, so the registers are stable whenever they are read across the clock boundary. A register reset clears the enable at once, but these three registers take their reset values only at the first clk_reg edge after the reset's synchronised release, so a domain that is copying them as the reset starts still copies one whole configuration.

When the enable rises, the input waits for a frame-start row, and the core clears its band state and also waits for a request that carries the frame-start flag. When the enable falls, a row that the input is writing is finished and requested, and the core finishes the row it has started. A row that the core took before the enable fell, and that waits for a free bank, is accumulated into its band when the bank frees, and the core's rise waits for it. A close request owed when the enable falls is still sent, and it closes the open band only if it reaches the core before the core sees the fall. A frame-start row that the input is writing when the enable rises keeps the configuration it started with and its frame-start flag, so the core can take it as the first row of the new enable period. A request that reaches the core while its enable is low is acknowledged and discarded. Closed bands are still correlated and streamed. An open band is never streamed and is cleared at the next enable.

A gain-table write goes to the core, which performs it only while its own synchronised enable is low and no row is in progress. The write can therefore never meet a row that is being compensated, even when the enable falls just as a row starts.

Overrun and backpressure
~~~~~~~~~~~~~~~~~~~~~~~~

Under sustained backpressure on the stream the stall moves back: the correlator waits for the stream, the accumulator waits for a free bank, the core stops taking row requests and whole PD rows are dropped and counted at the input. Nothing is overwritten while it is in use, and the bands that do leave are exact.

Throughput and latency
----------------------

======================  ===========  ================================================
figure                  limit        measured between
======================  ===========  ================================================
row_cycles              1,030        the core taking a row request and the row's last accumulator write, without backpressure; a wait for a free bank counts
band_cycles             1,300        the correlator taking a band and its last curve-memory write
band_latency_cycles     2,800        the last beat of a band's last row at the port and the transfer with ``crv_last``, without backpressure
======================  ===========  ================================================

All three are counted in clk_core cycles. A row takes 1,024 cycles at two cycles a word plus the pipeline fill. A band takes 31 cycles of delay-line fill, 1,024 cycles of bins and a 34-cycle drain, about 1,090. The latency adds the row request's crossing (about 5 cycles), the last row (about 1,030), the band (about 1,090) and 273 stream transfers, about 2,400 cycles. The row and band cycle counts of the last row and band are readable in ``ROW_CYCLES`` and ``BAND_CYCLES``.

At the densest PD spacing (one PD row in every two readout rows) a PD row arrives every 2,048 clk_rd cycles or more, which is about 2,133 clk_core cycles. With ``BAND_ROWS`` at 1 a band must then be correlated and streamed within that time, and 1,090 plus 273 cycles is. With 16 lanes each window runs in two passes of 128 bins, and each pass fills the delay line again, so a band takes 16 passes of 144 cycles plus the drain, 2,328 cycles. ``BAND_ROWS`` must then be at least 2, since 2,328 plus 273 cycles fit in two PD rows at the densest spacing. The design keeps 32 lanes.

Clocks, modes and resets
------------------------

================  =========================  ===========  ========================
clock             source                     period       setup / hold uncertainty
================  =========================  ===========  ========================
clk_core          logic-die PLL              8.0 ns       0.24 / 0.05 ns
clk_rd            readout timing generator   8.333 ns     0.25 / 0.05 ns
clk_reg           sensor sequencer           20 ns        0.6 / 0.05 ns
scan_clk          test controller            40 ns        1.2 / 0.05 ns
================  =========================  ===========  ========================

clk_core, clk_rd and clk_reg are asynchronous to each other. Every crossing uses a two-flop synchroniser on a level, and every handshake is four-phase, so either side can be reset alone and recover.

Crossings
~~~~~~~~~

====================  ==================  ==================================================
signal                from, to            scheme
====================  ==================  ==================================================
enable                clk_reg, both       synchronised level, configuration copied on its rising edge
row request           clk_rd, clk_core    four-phase, flags held while the request is high
gain write            clk_reg, clk_core   four-phase, index and word held while the request is high
status snapshots      clk_reg, both       four-phase, snapshot held while the acknowledge is high
core busy             clk_core, clk_reg   synchronised level, status only
row buffer data       clk_rd, clk_core    two-port macro, ordered by the row request
====================  ==================  ==================================================

Resets
~~~~~~

Each domain has its own active-low reset port. Each reset is taken through a two-flop synchroniser on its own clock on assertion as well as release, so the flops that a reset clears start to change only after a clock edge. The clear must reach every macro enable and address pin, and every flop without a reset, by the next edge at the slow corner, and must not reach them before the hold time of the launching edge at the fast corner, so that no access starts or changes while a macro is enabled. A macro's data inputs may settle later, since they matter only to a write and every write enable is cleared in time. ``make reset-clear`` times these paths through the flops' clear arcs, which the timer otherwise leaves out. In ``test_mode`` the synchronisers are bypassed. Every reset must be held low for at least 320 ns, which is 16 cycles of clk_reg, the slowest functional clock. That covers the reset synchroniser and the partner's synchroniser and reply on every handshake that the reset must clear. The clocks keep running during a reset.

A reset of one domain alone does this:

- ``rst_rd_n``: the row being written is lost. A row request still pending when the reset is asserted is either taken, and its row accumulated, or lost. The rest of a row that goes on past the release is taken as a new row. The input waits for the handshake to be free, sends a close request so that the core closes its open band, and then waits for a frame-start row. Its counters clear. The request's flags have no reset, so they hold while the core may still take the request.
- ``rst_core_n``: the open band, the band being correlated and the band being streamed are lost, and the stream ends after the transfer in progress (``crv_valid`` falls). A row request that is pending when the reset ends is taken as a new one, and the core waits for a request with the frame-start flag. The core takes no request until three clk_core edges after the release, when its enable synchroniser has filled, and none while its enable's rise is pending. A pending gain write is performed after the reset, and a pending status read returns the snapshot taken before it, because the snapshot registers have no functional reset. The gain table keeps its contents.
- ``rst_reg_n``: all registers return to their reset values, which clears the enable. ``BAND_ROWS``, ``FRAME_ROWS`` and ``BLACK_LEVEL`` take theirs at the first clk_reg edge after the synchronised release (Enable and configuration). The other domains see the enable fall and behave as after a write of 0 (finish the row in flight, stop taking rows). A register access that was pending is not acknowledged. The gain index and word held for the core have no reset, so a gain write that the core has already taken completes with its own index and word.

No port accepts a transfer while the logic behind it is in reset. Because the assertion passes the synchroniser, this holds from the third rising edge of the domain's clock after its reset port falls: ``reg_ack`` then stays low, ``crv_valid`` stays low, and pixel rows are ignored.

Modes and on-chip clock control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing modes are ``func``, ``shift`` and ``capture``. clk_core and clk_rd each reach their domain through an on-chip clock controller (``pdaf_occ``) at the root of the tree. Its output is a latch-based clock gate followed by a clock mux that selects scan_clk while ``test_mode`` and ``test_se`` are both high. ``test_mode`` and ``test_se`` are synchronised into the functional clock, and the gate's enable and the mux select are taken from the synchronised copies, with the select one cycle behind the gate. The select therefore changes only while the gate is closed, and the gate stops and starts on whole cycles. clk_reg reaches its domain through a plain clock mux that selects scan_clk while ``test_mode`` is high.

=========  =========  ========  ===========================================================
mode       test_mode  test_se   clocks
=========  =========  ========  ===========================================================
func       0          0         functional clocks
shift      1          1         every scan flop on scan_clk
capture    1          0         two functional pulses in the domain whose ``test_occ_*`` is set; clk_reg captures on a scan_clk pulse
=========  =========  ========  ===========================================================

The test protocol is:

1. Set ``test_mode`` with ``test_se`` low, then raise ``test_se``. scan_clk is low from before ``test_se`` rises until at least eight cycles of the slower functional clock after it.
2. Shift on scan_clk.
3. Stop scan_clk low and lower ``test_se``. scan_clk stays low from then until at least eight functional cycles after the second capture pulse.
4. The OCC of each domain whose ``test_occ_*`` is set gives exactly two full-width pulses at the functional period, starting after its synchronised ``test_se`` has fallen. The domains capture in turn, so crossings carry no at-speed target. The clk_reg domain captures on one scan_clk pulse, which must end before ``test_se`` rises again.
5. Return to shift (step 1) and unload.

The clocks clk_core and clk_rd run throughout test, and ``test_mode`` changes only with ``test_se`` low. Rule 1 keeps a runt pulse out of the clk_core and clk_rd domains when the select swings back to scan_clk. The OCC's own flops on the raw clock are not scanned and are left out of the domain's skew and insertion figures.

Every other flop of the design is a scan flop, and the spare flops (see Spare cells) stay off the chains. There are eight chains and none crosses a domain: six on clk_core, one on clk_rd and one on clk_reg, balanced within each domain. No chain ends on a synchroniser's first stage. Clock gates are ``sg13g2_slgcp_1`` behind ``pdaf_clock_gate``, with the test enable on ``test_se``. The accumulator pipeline is gated while no row is in progress, and the correlator lanes in groups of eight while no band is being correlated.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_rowbuf_l``, ``u_rowbuf_r``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.5 x 219.8
     - one row of bins per phase
   * - ``u_gain``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.5 x 191.3
     - four 12-bit gains per word
   * - ``u_acc_l_a``, ``u_acc_l_b``, ``u_acc_r_a``, ``u_acc_r_b``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.5 x 191.3
     - two 24-bit sums per word
   * - ``u_curve``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.6 x 191.3
     - one band of curves and minima

Every macro sits behind a wrapper (``pdaf_sram_2p_512x32``, ``pdaf_sram_1p_512x64``, ``pdaf_sram_1p_512x32``) that ties the BIST inputs inactive, the bit masks to ones, and A_DLY and B_DLY high. Memory test is not part of this block.

The macros' clock-to-output is 6.3 to 6.9 ns at the slow corner (6.56 to 6.86 ns for the two-port macro), or up to 7.24 ns with the 5% derate, which leaves 0.19 to 0.82 ns of the 8.0 ns period (0.23 to 0.54 ns for the two-port macro) once the uncertainty and a scan flop's setup of about 0.33 ns are taken off. Read data is therefore registered at the macro pins with no logic in front of the register. The accumulator's read-add-write is fixed at two cycles per word: each macro of the accumulating bank repeats read, read, write, write over two words, and the registered read data passes through the adder and write mux to the macro input in the next cycle. The row buffers and the gain table are read once every two cycles.

Size
----

At 32 lanes each lane holds about 110 flops (a 24-bit delay-line tap, a 25-bit difference, a 31-bit sum and a 31-bit snapshot), so the correlator has about 3,500 of roughly 5,500 flops. The estimate is 31,000 cells and 0.70 mm2 of cells as placed, with scan. ``LANES`` may be 16 or 32 (the divisors of the 32 shifts within the accepted range of 16 to 48). 16 lanes misses the 1,300-cycle band target, so the design keeps 32 unless the first synthesis shows that the cells do not fit, and then the planned size is corrected instead.

Floorplan
---------

The macros cover 1.13 mm2. With 0.70 mm2 of cells at 52% utilisation (cells and macros over the core) the core is about 3.5 mm2, or 2,300 x 1,530 um at 1.5:1 with the long side west to east. The outline is fixed at RTL freeze from the placed cell area of the first full pass (see RTL freeze below).

The macros keep orientation R0 or MX, so their signal pins (all on the bottom edge, on Metal2) face the logic they serve and their Metal4 supply pins stay upright under the Metal5 straps.

- North edge, pins facing south: ``u_acc_r_a``, ``u_acc_r_b``, and ``u_curve`` at the east end.
- South edge, pins facing north: ``u_acc_l_a`` and ``u_acc_l_b``, with a 70 um gap between them at the die's x centre for the clk_core pin and its OCC.
- West, between the two edge rows: ``u_rowbuf_r`` (pins facing south) above ``u_rowbuf_l`` (pins facing north) with a 150 um input channel between them, and ``u_gain`` below ``u_rowbuf_l`` with its pins facing the south row. The pixel pins, clk_rd, its OCC and ``pdaf_input`` sit in the input channel.
- Centre: compensation and accumulation towards the west, the correlator in the middle, the stream and curve logic under ``u_curve``, the register port towards the south-east.

From north to south at 1,530 um: north row 192, channel 138, ``u_rowbuf_r`` 220, input channel 150, ``u_rowbuf_l`` 220, gap 20, ``u_gain`` 191, channel 207, south row 192.

Pins: pixel input, clk_rd and rst_rd_n on the west edge; curve stream, register port, clk_reg and rst_reg_n on the east edge; clk_core in the gap of the south row, with rst_core_n, scan_clk and the test ports on the south edge.

Clock tree and insertion
------------------------

Insertion is measured from the port to every flop and macro clock pin behind each OCC, at the slow corner with 5% OCV, and must stay within 2.7 ns on clk_core and clk_rd in the func and capture modes. Skew within a domain must stay within 0.6 ns.

clk_core reaches about 5,500 flops and eight macro clock pins across the die. Its budget is 0.65 ns for the port buffer and the OCC, 0.95 ns for a trunk from the south-centre pin to the die centre and an H-tree to regional taps, and 1.0 ns for the leaf levels, which leaves 0.1 ns. A correlator clock gate (a drive-1 cell) and the three buffer levels that fan it out to 880 flops take about 0.95 ns with the derate, so each gate sits at its regional tap in place of a buffer level, and the free-running branches of that tap are built to the same depth. A gate therefore serves registers that lie near one tap. The accumulator has a gate for each bank's read registers and one for each side's word registers, and the compensator one for each of its three macros' read registers and one for the multiplier, all with their unit's one enable. With a single gate each, their registers spread over half the die and set clk_core's latest arrival at 2.641 ns (signoff_rebuild_2, nominal RC); split, it is 2.372 ns at the slow corner's RC (signoff_rebuild_4). The macro rows block Metal1 to Metal4, so the trunk runs on Metal5 and TopMetal1 with a non-default rule. Macro clock pins are balanced with the flops, because the read paths close without an early macro clock. Hold at the macro inputs then needs added delay: up to 1 ns at the slow corner, which each short macro input pin gets from delay cells of its own at the pin, so that paths sharing the logic before it (the accumulator's carry chain) are not slowed.

The readout launches pixel data on a clock whose insertion it builds to 2.7 ns. clk_rd serves only the input channel, so its tree is small, and it is built with delay at its root to an insertion between 2.2 and 2.7 ns at the pixel registers. Otherwise an input path that passes sign-off against the block's own mean arrival would fail setup on the die by the difference.

clk_reg is built the same way, with delay at its root to about 2.4 ns on the clock-tree stage's placement estimate, which routed reads 2.0 to 2.1 ns (signoff_rebuild_2 in runs/). In test, scan_clk reaches clk_reg's registers and clk_core's flops and macros through both trees, and the gain table's inputs come from clk_reg registers, so a short clk_reg tree would cost hold there and put the clk_reg chain's scan-out far from the mean arrival. Each raw clock port drives a single buffer beside its pin; the OCC's registers on the raw clock hang on buffers below it, eight loads at most.

Clock gating
------------

Release 1.1 spent 20.53 mW on the workload run, and three quarters of it was clock: the flops' clock pins (10.1 mW of flop internal power) and the leaf buffers that drive them (5.5 mW). A flop on a free-running clk_core costs about 4.9 uW at the typical corner, and one behind a gate that is open an eighth of the time about 1 uW. Release 2.0 therefore puts the register banks that load rarely behind gates of their own and builds the leaf levels from smaller buffers. Power is judged on sign-off's workload run, with the limit of 17.4 mW.

Every gate is a ``pdaf_clock_gate`` (``sg13g2_slgcp_1``) with its test enable on ``test_se``, so it is open in shift and follows its functional enable in capture. Each enable is logic of the gate's own domain, and each also opens the gate while its domain is in reset, because a simulator applies an asynchronous clear only on an edge and the bench starts in reset. Every register behind a gate keeps its own load condition. A gate therefore never changes what a register holds: it only stops edges in cycles where the register would have held its value. The load conditions can't be dropped, because ``test_se`` opens every gate and the RTL, which has no scan chains, must still step exactly once a pulse in shift.

===================================  ========  ================================================  =========================================================================================================  =====
gate                                 clock     enable                                            registers                                                                                                  flops
===================================  ========  ================================================  =========================================================================================================  =====
``u_correlate.u_gate_control``       clk_core  ``busy | band_start``                             band sequencer, read addresses, left and right words, window minimum, curve writes, header, band counters  333
``u_stream.u_gate_words``            clk_core  ``next_valid | fetched``                          skid FIFO, read-data register, ``crv_data`` and ``crv_last``                                               197
``u_snap_core.g_gated.u_gate_data``  clk_core  ``capture``                                       core status snapshot                                                                                       64
``u_accumulate.u_gate_band``         clk_core  ``enable_rise | execute | close_band | present``  band length, open-band counts, closed and presented band records                                           83
``u_accumulate.u_gate_count``        clk_core  ``take_row | core_busy | row_done``               row cycle counter, ``ROW_CYCLES``, ``ROWS_ACCEPTED``                                                       48
``u_regs.u_gate_config``             clk_reg   a register write, or the gain index's increment   enable, gain index, gain words, refused flag                                                               59
``u_regs.u_gate_shape``              clk_reg   a configuration write, or the end of a reset      ``BAND_ROWS``, ``FRAME_ROWS``, ``BLACK_LEVEL``                                                             32
``u_regs.u_gate_word``               clk_reg   the gain write's request                          gain index and word held for the core                                                                      57
``u_regs.u_gate_crossed``            clk_reg   a handshake's end                                 the crossed read value                                                                                     16
``u_regs.u_gate_read``               clk_reg   a start, or a crossing access's acknowledge       ``reg_rdata``                                                                                              32
===================================  ========  ================================================  =========================================================================================================  =====

The accumulator's two word-register gates (``u_gate_left`` and ``u_gate_right``) keep their place and open on ``comp_valid`` instead of the pipeline enable, since those registers load on one cycle of two.

The stream's output register is the one exception to "load rarely". ``crv_ready`` arrives within the cycle (4.2 ns input delay), so its hold condition must stay in the register's own logic: a gate opened ahead of a transfer would overwrite a held word, and one opened only after ``crv_ready`` would halve the stream's rate. Its gate opens whenever the stream has a word to offer, which covers every load, and the hold on ``crv_ready`` stays in front of the flops.

Some registers stay on the free-running clock. The input unit's port registers, its beat, row and frame state and its handshake flops must see every cycle, since their enable would have to be known a cycle before the event that loads them: gated, beat 0 of every PD row would be lost, and a missed release would drop every second row. The whole input unit therefore stays as it is, and clk_rd gets no new gate (its latest pin was at 2.503 ns, and a gate level costs about 0.24 ns). Every synchroniser stays free. The correlator's lane snapshots load and shift on 33 cycles of 128 and already sit behind the lane-group gates, which are open about 13% of the workload, so a second level there would save under 0.4 mW on branches that already spend 0.95 ns of their 1.0 ns. The macro enables are already set only on access cycles (the accumulator banks about 12% of the workload, the gain table on compensation reads and register-port writes, the curve memory 6%), so they are left as they are.

On clk_core each new gate sits at the regional tap nearest its registers, in place of the tap-level buffer, with the same three fanout-8 levels below it as every other branch, and branch means are then padded to the latest as before. A tap drives eight branches at most, so a gate that would make a ninth moves to the nearest tap with room. On clk_reg each gate sits beside the head buffer, in its place, with three levels of its own. The bottom leaf level is ``sg13g2_buf_4`` and the two above it ``sg13g2_buf_8``, in place of ``sg13g2_buf_8`` and ``sg13g2_buf_16``: eight flops and their wires load a bottom buffer with about 50 fF, where ``sg13g2_buf_4`` gives a 70 ps edge at the typical corner against the 150 ps limit. A bottom group behind a gate, or anywhere on clk_rd and clk_reg, that spans more than 400 um is halved until it fits, because a gate's registers can lie anywhere on the die. The insertion budget is unchanged: 2.7 ns on clk_core and clk_rd in func and capture, and 0.6 ns of skew within each domain.

Port budgets
------------

The readout's and the packer's clock trees are built to 2.7 ns of insertion, and the port budgets of the requirements assume that. This block's own trees arrive earlier (clk_core's registers at a mean of 2.26 ns and clk_rd's at 2.43 ns on their late edge, slow corner), and every budget in the SDC counts from a reference register near the block's mean arrival. An outside register clocked later than that reference therefore launches later into an input and captures later behind an output. For example, at the slow corner the packer captures ``crv_data`` about 0.44 ns after the block's reference edge, so an output that passes a 0.0 ns minimum output delay by less than that would miss hold in the packer.

The block takes each outside tree's latest insertion at the three corners from the 2.7 ns of the requirements and assumes that it scales between corners as this block's clk_core tree does, since it is built from the same clock buffers and metal. In signoff_rebuild_4 the clk_core registers' late-edge mean was 2.258, 1.443 and 0.942 ns at the slow, typical and fast corners (flow extraction), so the outside figures are:

=========  ======================  =================================
corner     outside tree (ns)       rule
=========  ======================  =================================
slow       2.70                    the requirements
typical    1.73                    2.70 x 1.443 / 2.258, rounded up
fast       1.13                    2.70 x 0.942 / 2.258, rounded up
=========  ======================  =================================

clk_rd and clk_reg scale by 0.631 to 0.639 (typical) and 0.410 to 0.414 (fast) on the same database, so the clk_core ratios are the largest and the figures suit all three trees. The register port has no stated outside figure, and the block assumes that the sequencer's clk_reg tree is built to the same 2.7 ns as the other two, since it is laid out by the same top. In capture the register port is driven by the tester on scan_clk, which has no outside tree, and keeps its budgets as they are.

At each corner the SDC computes the lag of the outside tree behind the reference register's late clock edge and adds it where it tightens a budget: the input maximum of ``pix_*``, ``crv_ready`` and the register inputs grows by the lag, and the output minimum of ``crv_*``, ``reg_ack`` and ``reg_rdata`` becomes the negative lag. The input minimum and the output maximum stay as they are, which assumes that no outside tree arrives before the block's mean. The lag is never negative, and it is zero before the tree, when both sides are ideal. With several corners in one session (the flow's repair stages and the hand-off SDC) one value must serve them all, so the largest lag, the slow corner's, is used at every corner. That is pessimistic at the fast corner by about 0.25 ns, which the flow's hold repair pays in delay cells at the outputs.

Power grid
----------

Metal1 follow-pins, Metal5 straps over the macro rows and the logic, and TopMetal1 straps that are also the block's supply pins. TopMetal2 is left to the die grid. The static drop limit is 3% per rail, fed from the TopMetal1 pins.

Spare cells
-----------

Spare cells allow a later functional fix to be made in the metal and via layers alone. A group holds the cells that the likely fixes of this block need:

===================  =====  ======================================================================
cell                 count  fix that it serves
===================  =====  ======================================================================
``sg13g2_inv_2``     2      an inverted polarity, or a second inversion to restore one
``sg13g2_nand2_2``   2      an extra enable or a gated condition, and with the inverters any gate
``sg13g2_nor2_2``    1      an enable that either of two conditions clears
``sg13g2_and2_2``    1      an extra enable on an existing strobe
``sg13g2_xor2_1``    1      a changed counter limit or compare bit, or a selectable polarity
``sg13g2_mux2_2``    1      a select between two sources, or a hold of a value
``sg13g2_a21oi_2``   1      an enable merged into a load or clear term of a counter
``sg13g2_buf_4``     1      a repeater or a stronger driver for a rerouted net
``sg13g2_sdfrbp_1``  1      an extra register stage, with the scan pins to join a chain
===================  =====  ======================================================================

The eleven cells have 24 inputs. Three ``sg13g2_tielo`` cells tie them low, eight pins each at most because of Liberty's fanout limit, and one ``sg13g2_tiehi`` holds the flop's reset inactive. A fix takes the tie cell's output for a constant it needs. Each group therefore has 15 cells, and every output is left open until a change puts the cell to use.

The groups are placed after global placement by ``flow/spares.tcl``. Each logic cell is given to the unit of the nearest named register or cell across nets of up to 12 pins, and the units form six regions: the input and row buffer logic on the west, the compensator, the accumulator's north and south strips (split at the core's centre line), the correlator, and the curve output with the register port on the east. Each region first gets groups in proportion to its logic cells, out of 28. Groups are then added where a logic cell or a signal port would lie more than 210 um (Manhattan) from the nearest group, which leaves 20 um of the 250 um reach for bins and 20 um for the cells that later stages add or move (12 um in signoff_rebuild_9). The ports count with the logic because the resize stage, which comes after the spares, puts a buffer beside each of them. From release 2.0 each added group goes to the placeable point within half of that planning reach of the farthest bin that lies farthest from the groups placed so far, so that added groups do not cluster. A bin that no row reaches within the planning reach is served from the nearest row if that lies within 230 um, and one that no row reaches within 230 um is dropped with a warning for the check to report, so the loop ends. Such bins lie on a macro or its keep-out, where global placement can leave a cell that detailed placement then moves, so ``make flow-check-spares`` judges the reach on a legal placement: the detailed placement in CI and the final database in ``make signoff``. The accumulator strips, the east region and the die's edges span long distances with few cells, so most additions fall there, and the narrow channels between macros, whose rows are too short for a whole group, draw several groups to their mouths. Every site lies on a row that holds the whole group. The cells are named ``spare_gNN_REGION_*``, the gates and ties are dont_touch (so neither timing repair nor buffer removal changes them), and their tie nets are dont_touch too. The flop is left free, since a dont_touch flop stops the clock tree builder, and it has no timing path to repair.

The spare flop is a scan flop but is left out of the chains, with its clock, data, scan data and scan enable tied low. It holds no state of the design and drives nothing, so every flop that the function uses is still on a chain and the design is still fully scanned. A fix that puts the spare flop to use joins it to the chain of its domain in the same metal change, through its scan pins.

``make flow-check-spares`` counts the groups and cells per region, checks each group's make-up, ties, open outputs and dont_touch, and reports the logic cell farthest from a group, which must lie within 250 um. A spare whose output drives a net counts as used: each of its inputs must be on a driven net and its output must have a load, and the report gives the spares used and left in each region.

Changes on the final database
-----------------------------

The change stage below stays in the tree but is not part of the build or of CI, because release 3.1 is a new layout from RTL. Its scripts are ``flow/change.mk``, ``flow/eco_change.tcl``, ``flow/eco_route.tcl``, ``flow/eco_wires.tcl``, ``flow/change_route.sh``, ``flow/change_image.tcl``, ``flow/settings/change.tcl``, ``scripts/eco_*.py``, ``scripts/change_timing.*`` and their unit cases in ``tests/test_change.py``. They run at commit 6d66602 (release 3.0's tree, whose Makefile includes ``flow/change.mk``), and release 1.3 used them at dab399b.

A metal-only change is made on the final database of ``build/flow`` as ``make`` builds it, and that database stays untouched. The change is given as a set of patches to ``rtl/``, ``tb/`` and ``design.json``, applied with ``patch -p1`` from the project's root (``CHANGE_PATCHES``), and a name (``CHANGE_NAME``). ``make eco CHANGE_PATCHES=... CHANGE_NAME=NAME`` applies the patches to a copy under ``build/NAME/src``, synthesises the patched RTL with the flow's own synthesis script and settings, and builds the change into ``build/NAME`` in five steps:

1. Compare. ``scripts/eco_compare.py`` simulates the base's final netlist and the patched netlist side by side on the same random values of their common sources (ports, registers by name, macro and clock-gate outputs), with ``test_se`` low. Registers whose next state differs are the changed registers, and the vectors where they differ are simulated again with each source of the changed cones flipped in turn. For each group of changed registers that read each other, it looks for a base net whose loads inside the group's cone can move to a new net. The new net's function is a patch of one or two spare gates on existing nets, or else the old net ANDed with the complement of a cube of existing nets. Each patch is checked on fresh vectors against every endpoint of the design.
2. Map. ``flow/eco_change.tcl`` takes as the budget the worst setup slack at the slow corner before the change to the changed paths' ends. These are the changed registers' D pins, or the pins that ``CHANGE_PINS`` names. ``scripts/eco_map.py`` maps each patch onto free spare gates within a reach, the distance at which one spare AND2 in an enable's path, with its wire out and back and a ``sg13g2_buf_4`` counted where the slew passes 0.6 ns, uses the budget less a margin of 0.5 ns (``flow/settings/change.tcl``). A short patch goes to the group nearest its pins. A cube is built as a tree across up to four of the eight groups nearest it, whose root group ends the cube and gates the enable. Groups are chosen for the tree's longest path first and its total wire next, and no cell is added. The stage fails, with the gates needed against the spares free in reach, when no choice holds the patch.
3. Connect. The connections are made in the database and the wires are left alone. ``scripts/eco_wires.py`` prunes from each net that lost a pin the branch that led only to that pin, stopping at any shape on a held layer, and writes a scratch DEF.
4. Route. ``flow/eco_route.tcl`` holds every other net with its shapes as special wiring in a scratch session and routes only the changed connections on Metal1 to Metal3. A net that gains a pin keeps its wire, and the new pin is routed to a pin on the middle of one of the net's own Metal2 or Metal3 segments. A spare tie net that gives up inputs is routed again among its remaining pins inside its group. ``scripts/eco_wires.py`` splices each kept wire with its routed branch and fails if the wiring reaches a held layer (``CHANGE_HELD_LAYERS``, by default Metal4, Metal5, TopMetal1 and TopMetal2). ``flow/eco_wires.tcl`` writes the changed nets' wires into the database, checks that each reaches all its pins, and runs the router's checker on the changed area. A violation there leaves blockages for another round, up to three.
5. Finish. The flow's finish stage writes the change's database, netlist, GDS and parasitics into ``build/NAME/flow``, and ``make eco-views`` writes its hand-off views.

The sign-off configuration is written with the change and given as ``CHANGE_CONFIG``. It is a copy of ``signoff/pdaf_top.toml`` whose design and ``[files]`` lie in ``build/NAME``, with a ``[frozen]`` table that starts from ``build/flow/6_final.odb`` and holds Via3 and every layer above it, and with goals of no cell added, removed, moved or resized. ``make change-signoff`` runs the change's bench, views, sign-off run and own checks, and then the timing of the changed paths on sign-off's extraction. ``scripts/change_timing.sh`` times the paths to the changed ends, the paths through the change's new nets and the whole design, every mode at both corners, before and after the change, on the flow's extraction and on sign-off's. Every figure after the change must have positive setup at the slow corner and 0.05 ns of hold at the fast corner. ``make change-test`` runs the stage's scripts on small made-up cases (``tests/test_change.py``).

Release 1.3
~~~~~~~~~~~

Release 1.3 used this stage to make ``ROWS_DROPPED`` and ``ROWS_DISCARDED`` stop at 65,535 (Row and band rules above) on release 1.1's final database. The comparison found the 32 counter registers changed and nothing else. The dropped counter's patch is two gates in group 13. The discarded counter's enable enters its carry chain at bit 4, so no prefix term above bit 3 can be reused, and its saturation is the enable ANDed with the complement of an AND of 13 existing nets, mapped as a tree of 15 spare gates in groups 45, 19 and 13. Its patches and its configuration, ``signoff/pdaf_top_saturate.toml``, are in commit dab399b, and runs/release_1_3_change.rst lists the gates, the masks and the timing.

Release 1.2 (superseded) made the discarded counter's change of seven new cells on fill sites, because its stage took a spare only within a fixed 250 um and mapped only one- and two-gate patches onto spares. It rebuilds from its own commit and is not built on main.

Core grade of 125 MHz
---------------------

Release 3.0 runs clk_core at 8.0 ns (125 MHz) instead of 8.474 ns. The SRAMs set the grade: a read needs 7.0 to 7.6 ns before wire and skew at the slow corner, so 7.4 ns (135 MHz) leaves nothing on the accumulator banks and the row buffers. The function, the lane count, the outline and the cycle counts are those of release 2.0, and no stage is added, so ``row_cycles`` stays at 1,029 of 1,030, a band at 1,096 of 1,300 and the latency at 2,410 of 2,800 cycles.

We timed release 2.0's routed database with the new constraints on sign-off's extraction before changing anything (runs/speed_grade_paths.rst). Setup failed at one endpoint per mode, in the compensator's multiplier, by 1 ps, and the reset clear arcs failed by 19 ps at ``u_acc_l_a`` A_REN. Hold and every other class passed. The changes below address those two classes at their cause.

Macro enables
~~~~~~~~~~~~~

Every enable pin of every macro (A_MEN, A_WEN and A_REN, and B_MEN and B_REN of the row buffers) is driven by a flop that the domain's reset clears, with nothing but wire and buffers between the flop's output and the pin. The single-port wrappers take separate ``men``, ``wen`` and ``ren`` inputs instead of ``cs`` and ``we``, so the gates that used to form A_WEN and A_REN are gone. A cleared enable then reaches its pin one clear arc and one net after the reset, instead of through the controller's logic (about 4 ns at ``u_acc_l_a`` A_REN in release 2.0).

Each enable flop is loaded with the value that the enable's logic would have in the next cycle, computed from the next-state values of the registers that it reads. The expansion stops at a synchroniser's output, because its next value is the first stage's, which may resolve late. The gain-table write, which reads the synchronised gain request and enable, is therefore made from its flops in the cycle after the decision, one cycle later than in release 2.0, and ``gain_ack`` rises with the write. A row start in the decision cycle or the next holds the write back. Every other access therefore comes in exactly the same cycle as before, and the read data returns when it did. For example, the accumulator's even read ``read_even`` is ``comp_valid & ~comp_index[0]``, so its flop is loaded with the compensator's ``read_pipe[3]`` (the next ``comp_valid``) and the next ``comp_index[0]``, and the compensator's row-buffer read ``read_now`` is loaded from the accumulator's next ``row_start``. The addresses and write data stay combinational. The addresses are still timed through the clear arcs (Resets), and the write data matters only while a write enable is high.

The check is that the macro pins carry the same values in every cycle: the testbench's tests run on release 2.0's RTL and on this one at the same periods and seed, with every macro input pin traced at each clock edge, and the traces must be identical apart from the gain write's one-cycle move. On each single-port macro A_WEN and A_REN must never be high together, since the wrapper no longer forms them from one select.

Multiplier select
~~~~~~~~~~~~~~~~~

The compensator's four multipliers take left or right bins and gains through a select, ``read_pipe[2]``, that also drives the pipeline enable and the output loads. It sits on the free-running clk_core, while the product registers sit behind ``u_gate_product``, which arrives about 0.24 ns earlier. The select gets its own flop, ``right_phase``, loaded from ``read_pipe[1]`` behind ``u_gate_product``, so it shares the product registers' branch and drives only the operand muxes. The gate is open whenever ``read_pipe`` is not all zero, and the flop then holds the same value as ``read_pipe[2]`` in every cycle.

Reset trees
~~~~~~~~~~~

Each domain's reset reaches its flops through the synchroniser and the test bypass mux, and the resize stage builds a buffer tree from the mux output (``flow/reset_tree.tcl``, settings in ``flow/settings/reset_tree.tcl``). The reset net is found as the output, among the synchroniser's flops and the cells they drive, that reaches the most RESET_B pins. The buffers that timing-driven global placement put on that net are removed, and every pin they drove becomes a sink. The sinks are split by recursive bisection of their positions across the longer side into leaf clusters of at most 8 pins, each driven by a ``sg13g2_buf_4`` at its centre. The leaf buffers are joined eight at a time by ``sg13g2_buf_8`` at their centre, and so on up to one ``sg13g2_buf_16`` beside the mux. Each buffer goes to the nearest site of a row segment, so none lands on a macro, and detailed placement legalises it. Eight is the library's default fanout limit. A larger leaf is rebuilt by every later ``repair_design`` as a chain of ``sg13g2_buf_1``, so the script stops if a tree net exceeds its limit. The tree needs no dont_touch, and later stages may resize its buffers and repair its slew.

On the first 8.0 ns placement clk_core's tree has 1, 2, 10, 78 and 621 buffers over 4,967 sinks, and the clear reaches the RESET_B pins at most 2.1 ns after the mux at the slow corner (placement parasitics), against 3.2 ns through the placement's chains of ``sg13g2_buf_1``. clk_rd's tree has three levels over 239 sinks and clk_reg's three over 175. In release 2.0 the clear reached ``u_accumulate.band_bank`` 2.3 ns after the mux on sign-off's extraction.

Paths left as they are
~~~~~~~~~~~~~~~~~~~~~~

The other classes that the plan expected to fail passed on release 2.0's database at 8.0 ns, and they keep their design: the row-buffer reads into the compensator with +0.232 ns and the accumulator's reads with +0.321 ns (read registers at the pins, no wire share to speak of, the macro clock pin 0.12 to 0.27 ns later than the register's), the stream's ``crv_ready`` into the output word with +0.267 ns, and the accumulator's read-add-write into the macro with +0.318 ns. The macro clock pins therefore stay balanced with the flops, and no early macro clock is built. In the run of record of release 3.0 (signoff_rebuild_13) the worst of them is ``crv_ready`` at +0.110 ns, then the accumulator read into ``rdata_l_b`` at +0.201 ns and the row-buffer read at +0.352 ns, while the reset clear into the enables has +2.523 ns and the multiplier select +0.737 ns.

RTL freeze
----------

The RTL is frozen from the first full pass to GDS on. A later RTL change needs a reason from a sign-off report, a review finding or a failing test, and the reason goes in its commit message. Release 2.0 lifts the freeze for power only: each of its RTL changes cuts a line of the power breakdown (runs/power_breakdown.rst) and is listed with its saving in runs/power_recovery.rst, and release 1.3's saturating counters are in its RTL.

The first full pass placed and routed 38,847 standard cells of 664,172 um2 (clock tree and repair buffers included, fill left out) beside 1,131,532 um2 of macros. At 52% utilisation (cells and macros over the core) that needs a core of 3,453,277 um2, which at 1.5:1 with the long side west to east is 2,276 x 1,517 um. With the margins of the first pass (10.08 um west and east, 11.34 um north and south) the die is 2,296 x 1,540 um, or 3.536 mm2. This outline is fixed for every later pass: the floorplan takes a die of 2,296 x 1,540 um, whose rows on the site and row grid give a core of 2,275.68 x 1,515.78 um. The first pass itself ran on a core of 2,300 x 1,527 um, at 51.1%.

Two RTL changes came after the freeze, each with its report in ``runs/``. The accumulator's bank flags ``add_a`` and ``add_b`` each drove the read-data selects of both macro strips, 1,100 um apart, and missed setup by 0.034 ns at sign-off, so each strip now has its own kept copy of both flags. The accumulator's and compensator's single pipeline clock gates were split into one gate for each macro's read registers and each side's registers, with the same enables, so that no gated branch of clk_core spans half the die.

Repair margins
--------------

The flow repairs against larger margins than sign-off judges, because each later stage moves the figures. Placement and the clock-tree stage repair setup to 0 ns on placement parasitics, which read about 0.6 ns pessimistic against routing. Hold is repaired with 0.1 ns of margin at the clock-tree stage (0.6 ns of setup guard), in shift mode and at global route (0.1 ns of setup guard), and each SRAM input pin that misses hold gets its own delay cell only where 1.0 ns of setup remains. Global route repairs slew and capacitance with margins of 30% and 40%, since its parasitics read long nets up to a third short. The ECO on the routed block then repairs on extracted parasitics at both corners, with the margins given in ``flow/settings/eco.tcl``, and touches no clock cell. A slew or capacitance miss that its ``repair_design`` leaves is fixed at the driver: a buffer or inverter takes the cell four times as strong, and any other driver gets a ``sg13g2_buf_4`` beside it that takes over its net, since a resized flop would put its clock net among the nets to reroute (runs/signoff_rebuild_12.rst). It repairs hold in shift and in capture first, one session each because one session reads one mode's SDC, and then setup, hold and slew in func, with setup guarded in each session. A last session repeats the func repairs (the driver fix, setup and hold) on the func session's rerouted and extracted result, because that reroute moves the figures after every repair: in the builds of release 3.1 it took a scan link from 237 to 337 fF and setup from +0.132 to +0.041 ns (runs/mend_trial_1.rst and runs/mend_trial_2.rst). The second round touches few nets. The func session first repairs the reset clear paths of the Resets section alone, with the flops' clear arcs timed and 0.2 ns of margin; the timer leaves clear arcs out otherwise, and no other stage sees those paths (``runs/reset_clear_repair.rst``). The test-mode hold paths that func does not time are scan paths and the paths that func bounds as crossings by ``set_max_delay``, whose 7.5 ns bound leaves room for hold delay. The thread count is fixed at 4 up to detailed placement and 8 after it, so a rebuild repeats.

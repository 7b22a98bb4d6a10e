Interface
=========

This page gives what is seen at the ports and registers of ``pdaf_top``. The function behind them is in :doc:`specification`.

Ports
-----

==================  ====  =====  =========  =============================================================
port                dir   width  clock      use
==================  ====  =====  =========  =============================================================
clk_rd              in    1                 readout clock, 120 MHz
rst_rd_n            in    1      async      clk_rd domain reset, active low
pix_valid           in    1      clk_rd     beat valid, high for the whole of a row
pix_tag             in    2      clk_rd     row tag: 00 image, 01 PD, 10 reserved, 11 PD frame start
pix_data            in    48     clk_rd     four 12-bit samples, lane 0 in bits [11:0]
crv_valid           out   1      clk_core   stream word valid
crv_ready           in    1      clk_core   packer ready
crv_data            out   32     clk_core   header or curve word
crv_last            out   1      clk_core   last word of a band
clk_reg             in    1                 register clock, 50 MHz
rst_reg_n           in    1      async      clk_reg domain reset, active low
reg_req             in    1      clk_reg    access request, held until reg_ack
reg_write           in    1      clk_reg    1 for a write, held with reg_req
reg_addr            in    10     clk_reg    word address, held with reg_req
reg_wdata           in    32     clk_reg    write data, held with reg_req
reg_ack             out   1      clk_reg    one-cycle acknowledge
reg_rdata           out   32     clk_reg    read data, valid with reg_ack
clk_core            in    1                 core clock, 125 MHz
rst_core_n          in    1      async      clk_core domain reset, active low
scan_clk            in    1                 scan clock, 25 MHz
test_mode           in    1      static     test mode
test_se             in    1      scan_clk   scan enable
test_si             in    8      scan_clk   scan inputs
test_so             out   8      scan_clk   scan outputs
test_occ_core       in    1      async      clk_core OCC enable for capture, synchronised to clk_core
test_occ_rd         in    1      async      clk_rd OCC enable for capture, synchronised to clk_rd
==================  ====  =====  =========  =============================================================

Pixel input
~~~~~~~~~~~

Beats are sampled on the rising edge of clk_rd. A row is the run of cycles with ``pix_valid`` high and one tag, and it ends at the first cycle with ``pix_valid`` low or another tag. A PD row is used only with exactly 1,024 beats. Data in a cycle with ``pix_valid`` low is ignored.

Curve stream
~~~~~~~~~~~~

A word transfers on a rising edge of clk_core with ``crv_valid`` and ``crv_ready`` both high. Once ``crv_valid`` is high, it stays high and ``crv_data`` and ``crv_last`` stay unchanged until the transfer, except when a core reset ends the stream. ``crv_ready`` may be held low for any time, and ``crv_valid`` may be high without ``crv_ready``. Each band is 273 words: the header and then 272 curve-memory words, with ``crv_last`` on the last.

Register port
~~~~~~~~~~~~~

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until it samples ``reg_ack`` high, which is high for one clk_reg cycle. It then lowers ``reg_req`` for at least one cycle before the next access. Read data is valid in the cycle with ``reg_ack`` and holds until the next acknowledge. With the acknowledge of a write, ``reg_rdata`` gives the register's value before the write (zero for the counters and unlisted addresses), except that a ``GAIN_HI`` write that goes to the core gives zero. ``reg_rdata`` is zero after ``rst_reg_n``. Reads of 0x010 to 0x015, and ``GAIN_HI`` writes while ``CTRL.enable`` is 0, cross to another domain. Every other access is plain, ``STATUS`` and writes to the counters included. A plain access raises ``reg_ack`` at the second clk_reg edge that samples ``reg_req`` high, and a plain write takes effect at that edge. A crossing access answers once its handshake is complete, which takes up to about 20 clk_reg cycles, or longer while the other domain is in reset or the core is busy.

Registers
---------

Addresses are word addresses on ``reg_addr``. Unlisted addresses read as zero and ignore writes, and every access to them is acknowledged. Bits not listed read as zero.

=======  ==============  ======  ===========  ================================================================
address  name            access  reset        contents
=======  ==============  ======  ===========  ================================================================
0x000    CTRL            RW      0            [0] enable
0x001    BAND_ROWS       RW      8            [7:0] rows in a band, 1 to 255 (0 acts as 1)
0x002    FRAME_ROWS      RW      0            [11:0] PD rows in a PD frame (0: no last-row flag)
0x003    BLACK_LEVEL     RW      0            [11:0] black level subtracted from every sample
0x004    GAIN_INDEX      RW      0            [8:0] gain-table word for the next GAIN_HI write
0x005    GAIN_LO         RW      0            [11:0] left gain of bin 2w, [23:12] left gain of bin 2w+1
0x006    GAIN_HI         RW      0            [11:0] right gain of bin 2w, [23:12] right gain of bin 2w+1; a write commits the word
0x008    STATUS          RO/W1C  0            [0] ``CTRL.enable``, [1] core busy: from the core taking a PD row's request to that row's last accumulator write, through a synchroniser, [2] gain write refused (write 1 to clear)
0x010    ROWS_ACCEPTED   RO      0            [15:0] rows accumulated by the core
0x011    BANDS           RO      0            [15:0] bands correlated
0x012    ROW_CYCLES      RO      0            [15:0] clk_core cycles from taking the last row's request to its last accumulator write, a wait for a free bank included
0x013    BAND_CYCLES     RO      0            [15:0] clk_core cycles of the last band's correlation
0x014    ROWS_DROPPED    RO      0            [15:0] PD rows dropped at the input
0x015    ROWS_DISCARDED  RO      0            [15:0] PD rows discarded for a wrong beat count
0x01F    ID              RO      0x50444146   block identifier
=======  ==============  ======  ===========  ================================================================

``BAND_ROWS``, ``FRAME_ROWS`` and ``BLACK_LEVEL`` are written only while ``CTRL.enable`` is 0. A write to them while it is 1 is acknowledged and changes nothing. The functional domains copy them when the enable rises. ``GAIN_INDEX`` and ``GAIN_LO`` take writes whatever ``CTRL.enable`` is.

The gain table is written a word at a time. Set ``GAIN_INDEX`` to the word ``w``, write ``GAIN_LO``, then write ``GAIN_HI``. The write of ``GAIN_HI`` sends the 48-bit word {GAIN_HI, GAIN_LO} to gain-table word ``w`` and is acknowledged once the core has written it. ``GAIN_INDEX`` then increments (from 511 to 0), so the 512 words can be loaded in order with one index write. A ``GAIN_HI`` write while ``CTRL.enable`` is 1 is acknowledged, writes nothing, leaves ``GAIN_INDEX`` unchanged and sets ``STATUS[2]``. The gain table is not readable, and its contents are undefined until written.

The four core counters (0x010 to 0x013) are read through one snapshot: a read of any of them copies all four in the clk_core domain, and the read is acknowledged once the copy has crossed. The two input counters (0x014 and 0x015) share a snapshot in the clk_rd domain in the same way. The core counters wrap at 65,535. From release 1.2 on, the two input counters stop at 65,535 and hold there while further rows are dropped or discarded, so a snapshot of a stopped counter reads 65,535; in releases 1.0 and 1.1 they wrap as the core counters do. Every counter clears when its domain is reset, and the first row counted after a clk_rd reset reads 1. ``ROWS_DROPPED`` counts PD rows that started while the previous request was incomplete and PD rows skipped while the input waited for a frame start. A PD row that is skipped or dropped at its first beat counts in ``ROWS_DROPPED`` only, whatever its length. Rows that arrive while the engine is disabled are not counted.

Requests that meet
------------------

======================================================  ================================================================
requests                                                outcome
======================================================  ================================================================
gain-table write and compensation of a row               the core performs the write only while its own synchronised enable is low and no row is in progress, so a row that has started is compensated with the old gains throughout, and the write waits until it ends
gain-table write while ``CTRL.enable`` is 1             refused, ``STATUS[2]`` set
gain-table write and a row waiting for a bank           the write may land before the row starts, and the row is compensated with the gains present when it starts
status read and core reset                              the read waits while the core is in reset, then returns the snapshot taken before the reset if one had been taken for this request, or a new snapshot otherwise; the data never changes while the acknowledge is high
status read and input reset                             as for the core, with the input counters
gain-table write and core reset                         the write waits while the core is in reset and is performed after it; a write performed twice writes the same word
correlator write and stream read of the curve memory     the correlator's write goes first and the read waits a cycle; the correlator writes a band only after the stream has read the previous band's last word, so no word is read after it is overwritten
configuration write while enabled                       acknowledged and ignored (``CTRL`` itself is always writable)
``CTRL.enable`` falling during a row                     the row finishes with the configuration and gains that it started with
row request and core reset                              a request pending when the reset ends is taken as new; the core waits for a frame-start flag, so rows before it are acknowledged and discarded
row request and input reset                             a request still pending when the reset is asserted is either taken, and its row accumulated, or lost; the rest of a row that goes on past the release is taken as a new row
row start and an incomplete row request                 the new row is dropped whole and counted
register access and register reset                      not acknowledged; the master must start it again after the reset
======================================================  ================================================================

Reset lengths
-------------

Every reset port must be held low for at least 320 ns. Each port samples its inputs from the third rising edge of its clock after its reset port rises. After ``rst_rd_n`` the input uses PD rows once its close request has completed, about 16 clk_rd cycles after the release when the core is idle. A PD row that starts earlier is dropped and counted, and its frame-start flag is kept.

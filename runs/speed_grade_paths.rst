Release 2.0's routed block at 8.0 ns
====================================

Before any change for the 125 MHz grade we timed release 2.0's final database (signoff_rebuild_11, commit 2e59712) with the constraints of commit 95081bf: clk_core at 8.0 ns with 0.24 ns of setup uncertainty, and the crossing bound at 7.5 ns. The parasitics are sign-off's own extraction from that run (``build/signoff/parasitics``), not scaled. ``scripts/timing_classes.sh`` reported every endpoint within 0.35 ns of a setup miss at the slow corner and within 0.1 ns of a hold miss at the fast corner, in func, shift and capture, and grouped them by launch and capture unit. ``make reset-clear`` timed the reset clear arcs on the same database and extraction.

Commands, from a checkout of 95081bf with release 2.0's build at ``/var/cache/pdaf-rec12/build``::

    scripts/timing_classes.sh $REC/flow/6_final.odb $REC/signoff/parasitics OUT 0.35 0.1
    make reset-clear RESET_ODB=$REC/flow/6_final.odb SIGNOFF_SPEF_DIR=$REC/signoff/parasitics

Failing classes
---------------

Two classes fail. Hold passes everywhere, and shift has no setup path within 0.35 ns.

==========================================  ==============  =========  ==========  =====  ==========  ===========
class                                       modes           endpoints  worst (ns)  depth  wire share  skew (ns)
==========================================  ==============  =========  ==========  =====  ==========  ===========
multiplier: ``read_pipe`` to ``low_odd``    func, capture   1          -0.001      33     2%          -0.240
reset clear into ``u_acc_l_a`` A_REN        func            1          -0.019      19     5%          -0.172
==========================================  ==============  =========  ==========  =====  ==========  ===========

Depth counts cell arcs from the launching clock pin, and skew is the capture clock's arrival less the launch clock's. Every other macro enable clears with at least +0.658 ns (``u_acc_r_a`` A_REN) and every address with +0.998 ns.

The multiplier's select ``read_pipe[2]`` sits on the free-running clock and fans out through two ``sg13g2_buf_2`` to the operand muxes of all four multipliers, while ``low_odd`` sits behind ``u_gate_product``, whose branch arrives 0.240 ns earlier::

     3    0.501    2.763 ^ u_compensate.read_pipe[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     6    0.534    3.298 ^ place9643/X (sg13g2_buf_2)
     8    0.435    3.826 ^ place9641/X (sg13g2_buf_2)
     1    0.132    3.968 v _61057_/Y (sg13g2_nand2_1)
     ...
          0.000    9.586 ^ u_compensate.low_odd[17]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
     1    0.154    9.525 ^ u_compensate.u_gate_product.u_cell/GCLK (sg13g2_slgcp_1)
          0.001   10.022 ^ u_compensate.low_odd[17]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         -0.240    9.782   clock uncertainty
                  -0.001   slack (VIOLATED)

The reset clear path runs from the synchroniser through the test bypass mux and a chain of the resize stage's buffers to a bank flag's clear, and then through four gates of the accumulator's pin logic to the macro. The mux output reaches the flag's RESET_B 2.3 ns later, behind six ``sg13g2_buf_1`` and ``sg13g2_buf_2``::

     7    0.134    0.373    0.564    3.202 v _46127_/X (sg13g2_mux2_2)
     6    0.102    0.067    0.272    3.530 v place9494/X (sg13g2_buf_16)
     1    0.005    0.030    0.128    3.660 v place9370/X (sg13g2_buf_4)
     5    0.043    0.231    0.256    3.916 v fanout11905/X (sg13g2_buf_1)
     5    0.036    0.196    0.318    4.240 v place9369/X (sg13g2_buf_1)
     6    0.043    0.227    0.330    4.572 v place9368/X (sg13g2_buf_1)
     7    0.051    0.144    0.305    4.885 v place9367/X (sg13g2_buf_2)
     5    0.030    0.163    0.264    5.154 v place9366/X (sg13g2_buf_1)
     7    0.047    0.250    0.337    5.493 v place9365/X (sg13g2_buf_1)
     4    0.029    0.170    0.429    5.925 v u_accumulate.band_bank$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     2    0.069    0.680    0.569    6.597 v _46103_/Y (sg13g2_o21ai_1)
     2    0.095    1.441    1.161    8.081 ^ _46115_/Y (sg13g2_o21ai_1)
     ...
                                     9.932   data arrival time
                                    -0.019   slack (VIOLATED)

Classes within 0.35 ns
----------------------

These pass at 8.0 ns. The plan expected the SRAM reads and the stream port to fail, and they do not on this database. Their read registers already sit at the macro pins (wire under 1% of the path), and what limits them is the macro clock pin arriving 0.12 to 0.27 ns after the register's.

=============================================================  =========  ==========  =====  ==========  =========
class (func, slow corner)                                      endpoints  worst (ns)  depth  wire share  skew (ns)
=============================================================  =========  ==========  =====  ==========  =========
multiplier: ``read_pipe`` to ``high_odd``                      4          +0.094      29     2%          -0.241
multiplier: ``read_pipe`` to ``high_even``                     5          +0.117      35     4%          -0.197
row-buffer read: ``u_rowbuf_l`` to ``left_bins``               26         +0.232      1      0%          -0.270
stream port: ``crv_ready`` to ``u_stream.crv_data``            3          +0.267      9      1%          (port)
multiplier: ``gains`` to ``low_even``                          3          +0.297      28     1%          -0.149
read-add-write: ``rdata_r_a`` to ``u_acc_r_b`` A_DIN           1          +0.318      31     1%          -0.274
accumulator read: ``u_acc_l_a`` to ``rdata_l_a``               2          +0.321      2      0%          -0.123
row-buffer read: ``u_rowbuf_r`` to ``right_bins``              2          +0.340      1      0%          -0.261
=============================================================  =========  ==========  =====  ==========  =========

Capture has the same classes with the same figures. The only hold path within 0.1 ns is shift's ``u_regs.gain_word`` into ``u_gain`` at +0.087 ns.

What follows
------------

Each change for release 3.0 names its class here:

- multiplier: the select gets its own flop behind ``u_gate_product`` (specification, Multiplier select);
- reset clear: every macro enable comes from a reset-cleared flop, and each reset net gets a designed buffer tree (specification, Macro enables and Reset trees).

The classes that pass keep their design. The run of record, signoff_rebuild_13, gives every class's slack before and after (runs/signoff_rebuild_13.rst, Classes before and after).

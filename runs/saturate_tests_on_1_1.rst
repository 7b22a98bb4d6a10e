Release 1.2's tests on release 1.1's RTL
=========================================

The new bench run ``+test=saturate`` was run once on release 1.1's RTL, ``rtl/`` as committed, with the patched testbench (``eco/tb.patch``) and the patched bench list (``eco/design.patch``). It ran through the sign-off command's bench check (``signoff run --only design,bench``, Verilator) on a scratch configuration in a scratch copy of the repository that pointed ``design`` at a copy of ``design.json`` with the twelve runs and release 1.1's RTL paths.

Result: the eleven existing runs pass and ``run/test=saturate`` fails, on every cause, at the first row past the limit:

::

    FAIL  bench        17 of 18 items passed, 83 s
            fail run/test=saturate: BENCH FAIL 770133.3 ns [saturate] ROWS_DISCARDED one row past the limit:
            register 0x015 reads 0x00000000, expected 0x0000ffff

    769053.3 ns [saturate] ROWS_DISCARDED at 65535 after 65535 short rows
    BENCH FAIL 770133.3 ns [saturate] ROWS_DISCARDED one row past the limit: register 0x015 reads 0x00000000, expected 0x0000ffff
    BENCH FAIL 771273.3 ns [saturate] ROWS_DISCARDED eight rows past the limit: register 0x015 reads 0x00000007, expected 0x0000ffff
    1977233.3 ns [saturate] ROWS_DROPPED by skipped rows at 65535 after 65535 short rows
    BENCH FAIL 1978313.3 ns [saturate] ROWS_DROPPED by skipped rows one row past the limit: register 0x014 reads 0x00000000, expected 0x0000ffff
    2653133.3 ns [saturate] ROWS_DROPPED by dropped rows at 65535 after 65534 short rows
    BENCH FAIL 2654213.3 ns [saturate] ROWS_DROPPED by dropped rows one row past the limit: register 0x014 reads 0x00000000, expected 0x0000ffff
    BENCH FAIL 9 errors

Each counter reaches 65,535 by its cause and then wraps, so the hold, the snapshot read after it and the check of taken frames that follows all fail. On the patched RTL the same run passes (``BENCH PASS``, 2.0 to 2.4 s in Verilator).

The same case stays in the change's sign-off as its fault: ``tests/faults/saturate_wraps.patch`` puts release 1.1's counter code back into the patched copy, and the faults check of ``signoff/pdaf_top_saturate.toml`` passes only if ``run/test=saturate`` then fails. It did in the run of record, signoff_rebuild_7 (faults 1 of 1).

rtl-reset-writes-1: CONTROL writes cut by resets
================================================

The testbench's ``reset_writes`` test (run ``+test=axi,reset_writes``) failed
on the RTL frozen at 82b2aa4, and passes after two changes to the top's
register path. The bank's RTL is not touched.

Failures
--------

A CONTROL flush write whose AW and W are accepted on the ``reg_clk`` edge R,
with ``reg_rst_n`` falling in the core cycle before R, completes on the edge on
which the register block takes its reset, so ``axi_bvalid`` never rises. The
flush started all the same, and a flush aborted earlier lost STATUS bit 2::

    BENCH FAIL test reset_writes cycle 1483: a CONTROL write taken at R, reg_rst_n falling after edge R-2: in_ready fell at R+5 with no flush requested
    BENCH FAIL test reset_writes cycle 1489: CONTROL after a CONTROL write taken at R, reg_rst_n falling after edge R-2 reads 0x00000001, expected 0x00000000
    BENCH FAIL test reset_writes cycle 1598: a CONTROL write taken at R, reg_rst_n falling after edge R-2: 8 lines written back with no flush requested
    BENCH FAIL test reset_writes cycle 2267: STATUS after a CONTROL write taken at R, reg_rst_n falling after edge R-2, flush aborted before reads 0x00000003, expected 0x00000004

A CONTROL write during a core reset that had aborted a flush requested nothing,
as it must, but cleared STATUS bit 2::

    BENCH FAIL test reset_writes cycle 3053: STATUS after a CONTROL write during the core reset reads 0x00000000, expected 0x00000004

The sign-off bench on that RTL passed 14 of 15 items, only the run above
failing (34 checks).

Cause and fix
-------------

``amo_regs`` registered its flush pulse on the same edge as ``bvalid``, but
masked only the AXI outputs with its reset. The pulse is now masked by the
same reset, so a write takes effect exactly when its response appears at the
pins. ``amo_flush_control`` cleared the aborted bit on any flush pulse, while
it took the request itself only outside a core reset; the clear is now gated
by the core reset as well.

With each half alone, the test fails only on the other fault. With both, the
sign-off bench (``signoff run --only bench``, 15 of 15 items) and the design
check pass, and every run of the bench prints BENCH PASS.

Note
----

The change moves the figures of the other runs a little, since the
simulator's random stream follows the model's evaluation order: the scattered
throughput reads 0.808 flit per cycle (0.806 before) and the workload 4,927
cycles (4,937), from a ``--only lock,design,bench,coverage`` run of both
levels with the mended RTL.

The documented reset timing fixes only the case with the pin falling two
cycles ahead of R; for one cycle ahead and on R, the test decides from
``axi_bvalid`` whether the write must take effect.

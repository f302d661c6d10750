bank-cts-1: first clock tree, stopped in hold repair
====================================================

The clock tree was built on bank-place-5 to try the clock hooks. The register
files' ten clock pins were taken off the net before the tree and hung on the
nearest leaf nets of the register tree after it::

    [INFO FLW-0911] took 10 macro clock pins off the tree
    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO FLW-0912] hung 10 macro clock pins on the register tree

Setup repair after the tree went from -82.9 ps to -47.8 ps (316 endpoints),
then hold repair, with a margin of 10 ps, stopped::

        0 |       0 |       0 |            0 |    +0.0% | -84.364 | -43340.047 | g_data[2].u_data.u_macro/wdata_in[57]
    final |       0 |    7395 |            0 |    +7.2% | -49.910 | -7077.094 | g_data[2].u_data.u_macro/wdata_in[1]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 7395 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

No database was written. 6,392 endpoints missed hold, and the worst are the
data macros' write data pins, whose Liberty asks for 50 ps of hold. The worst
slack stayed at -49.9 ps through 7,395 buffers, so the repair did not reach
the path that sets it.

The same pin on the placed database, with ideal clocks at the fast corner,
meets hold with 45.7 ps to spare::

    Startpoint: u_fill.word[257]$_DFF_P_
    Endpoint: g_data[2].u_data.u_macro
          32.14   32.14 ^ u_fill.word[257]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         ...
                100.66   data arrival time
         50.00   55.00   library hold time
                 45.66   slack (MET)

So 85 to 95 ps of the miss comes from the tree (the repair log may count the
10 ps margin in its figure). The fill register sits behind its own clock gate,
and the likely cause is that the macro's write clock, hung on the nearest leaf
of the register tree, arrives that much after the gated branch. The two clock
arrivals were not measured. The next run should report them and hang each
macro clock pin on a leaf of matching latency, or let the tree builder balance
the macro pins with the registers.
The hold-buffer count (7.2% of the area before the stop) is also well above
what the hold-buffer cap allows.

This is outside the placement goal of this pass, and it is recorded because
it decides the next work on the clock hooks.

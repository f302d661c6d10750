bank-pdn-m4: M4 straps in the core grid
=======================================

The first grid had M1 and M2 rails, horizontal M4 straps (0.12 um, pitch
10.8 um) and vertical M5 straps (0.12 um, pitch 5.4 um), with the rails joined
to M5 by stacked vias. pdngen stopped on the real floorplan::

    [WARNING PDN-0178] Remaining channel (1.0800, 3.2310) - (165.7800, 4.5990) on M2 for nets: VDD, VSS
    [WARNING PDN-0178] Remaining channel (1.0800, 14.0310) - (165.7800, 15.3990) on M2 for nets: VDD, VSS
    ...
    [ERROR PDN-0179] Unable to repair all channels.

The M2 rails run parallel to the M4 straps, so they can reach M5 only through
stacked vias, and pdngen will not drop a stack through the band of an M4
strap. Each strap left a band of about 1.4 um of rails unconnected (20 such
bands). Straps centred on rails of their own net (offset 2.91 um, spacing
0.15 um) gave the same 20 warnings and the same error.

The fix was to leave M4 out of the core grid. The rails reach the M5 straps
directly, and M4 carries power only as the register files' own supply bars,
which the M5 straps cross and join through the macro grid.

===============================  ==============  ==============
grid                             before          after
===============================  ==============  ==============
core straps                      M4, M5          M5
pdngen                           PDN-0179        clean
===============================  ==============  ==============

The drop of the grid without M4 straps has not been measured yet. It is
judged at sign-off against the bank's share of 1%.

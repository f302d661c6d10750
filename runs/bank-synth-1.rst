bank-synth-1: first synthesis of the bank
=========================================

The bank RTL was synthesized with Yosys (slang front end, ``CORNER = WC``,
LVT, RVT and SLVT cells, no adder map, ``SYNTH_ARGS = -noabc``) at
``QUEUE_DEPTH`` 8. The same RTL was synthesized again at depth 4 in a scratch
copy under ``build/`` (bank-synth-2), to measure what one queue entry costs.

Lines from ``synth_stat.txt`` at depth 8::

    33396 6.03E+03 cells
     8597 2.51E+03   DFFHQNx1_ASAP7_75t_L
     4868  212.926   INVx1_ASAP7_75t_R
      338   88.705   ICGx1_ASAP7_75t_R
        4  1.1E+03   fakeregfile_128x64
        1  229.324   fakeregfile_64x64
   Chip area for module '\amo_bank': 6031.571960

and at depth 4::

    32009 5.84E+03 cells
     8082 2.36E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\amo_bank': 5840.821820

=========================  =========  =========  ===========
figure                     depth 8    depth 4    per entry
=========================  =========  =========  ===========
cells                      33,396     32,009     347
flip-flops                 8,597      8,082      129
area (um2, with macros)    6,031.6    5,840.8    47.7
=========================  =========  =========  ===========

The bank is 28% over the planned 26,000 cells at the planned depth, and even
the smallest accepted depth (4) leaves it 23% over, so depth 4 is the nearest.
About 4,900 of the cells are inverters, most of them on flop outputs, because
every flop is a QN-only ``DFFHQNx1`` (``DFFHQx4`` has no scan twin and is not
used).

The floorplan was sized from these figures. The standard cells take 4,679 um2
and the macros 1,353 um2. The scan swap adds 0.073 um2 to each flop (627 um2),
and repair during placement was taken as another 7%, which gives about
7,050 um2 at placement. At 52% that needs a core of 13,560 um2, so the core
was set to 164.70 x 82.35 um (3,050 sites by 305 rows) inside a die of
166.86 x 84.51 um.

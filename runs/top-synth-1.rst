top-synth-1: first synthesis of the top level
=============================================

Flat synthesis of ``lyttelton_amo`` with Yosys (slang front end, ABC speed
script, no adder map, LVT, RVT and SLVT), the eight banks as black boxes read
from the bank's slow Liberty. The bank's views did not exist yet, so this run
and every top run in this set used a temporary abstract (160 x 80 um, all
signal pins on the south edge on M5, arcs set to the bank's port budgets),
written in a scratch folder under ``build/`` and not kept. The top RTL was the
working tree on 9e7e458, before it was committed.

From ``synth_stat.txt``::

         8594  2506.01   DFFHQNx1_ASAP7_75t_L
           33    8.661   ICGx1_ASAP7_75t_R
            8   102400   amo_bank
       Chip area for module '\lyttelton_amo': 107828.688040

==============================  ===========
figure                          top-synth-1
==============================  ===========
cells, top's own                37,156
flip-flops                      8,594
clock gates                     33
buffers, inverters              3,159, 5,300
cell area, top's own (um2)      5,428.7
==============================  ===========

The top is 2.2 times the 17,000 cells of the plan, and within the 51,000 that
the limits allow (1.5 times 34,000). The flops are in the dispatch window and
dispatch registers (3,215), the fill stage (1,585), the memory arbiter
(1,108), the crossbar registers (1,032), the tracker (684) and the ingress
(529). Every flop inverts its QN output, which accounts for most inverters.

# Lyttelton-AMO

Lyttelton-AMO is the non-fetching remote atomic unit of a supercomputer NIC.
Packets of 64-bit add, AND, OR or XOR updates to scattered 8-byte words arrive
as 512-bit flits; every element is hashed to one of eight identical banks, each
bank applies its updates in a small write-back cache with a read-modify-write
pipeline, and only a completion record returns for each packet. Misses and
dirty evictions go to a 512-bit host-memory port. Registers are on AXI4-Lite.

The design is built in the ASAP7 PDK at 1.0 GHz as one top level
(`lyttelton_amo`) and one hardened partition (`amo_bank`) placed eight times,
with 40 register-file macros in all. The specification, the interface, the
design review and the model checking are in `doc/` (reStructuredText).

![amo_bank routed](runs/bank-route-7.png)

The bank routed (run bank-route-7), its M4 wires shown: the five register
files on the north edge, every signal pin on the south edge. The top (run
top-place-9) places the eight banks in two rows about the spine, with its own
logic and the scan stitching in the spine:

![lyttelton_amo placed](runs/top-place-9.png)

## Targets and results

Figures are from the runs named, at the commit given in `runs/runs.csv`; the
register files have typical-only Liberty, so every timing figure that includes
them is an estimate. Nothing is signed off: the first full pass shows the real
problems, and closure follows.

| target | limit | measured | run |
|---|---|---|---|
| core clock, bank | 1.0 GHz | sign-off, slow corner: WNS -222 ps over 1,049 of 17,308 endpoints (open) | bank-signoff-1 |
| hold, bank | met at every corner | sign-off: -8, -15 and -18 ps at the slow, typical and fast corners on scan links (open) | bank-signoff-1 |
| core clock, top | 1.0 GHz | after the tree, slow corner, placement parasitics: WNS -37 ps, TNS -1.37 ns | top-cts-4 |
| hold, top | met at every corner | after the tree: -343 ps, with 6,920 hold buffers (open) | top-cts-4 |
| bank skew | at most 80 ps | 142.3 ps slow, 82.0 ps fast, routed parasitics, macros' clock pins included (open); signoff's own figure over registers 98.1 ps | bank-route-7 |
| hold-buffer area, bank | under 8% of cell area | 8.78% (open) | bank-route-7 |
| bank utilization | 52% | 52.0% placed; routed 59.6% (cells, taps and macros over the core) and 56.7% (standard cells over the core less macros and halos) (open) | bank-place-6, bank-route-7 |
| SLVT share | at most 25% of cells | 14.1% of the bank's cells | bank-route-7 |
| bank cells | 26,000 planned | 31,193 at synthesis, 32,915 placed, 42,748 routed | bank-place-6, bank-signoff-1 |
| top's own cells | 17,000 planned | 55,386 placed with scan, 63,992 after the tree | top-place-10, top-cts-4 |
| bank routing | no violation | 335 detailed-route markers at the south ends of two register files; no antenna violation (open) | bank-route-7 |
| bank DRC and LVS | clean | DRC 26 markers in four rules in the 36 of 153 windows that the deck ran, LVS 24 shorts, all at those detours (open) | bank-signoff-1 |
| bank IR drop | 1% | 1.01% VDD, 1.08% VSS (open) | bank-signoff-1 |
| bank power | none | 54.8 mW on the sign-off workload | bank-signoff-1 |
| scan | eight chains a bank, 16 at the top | bank: 8 chains of 1,035 and 1,036 flops shift through the final netlist; top: 16 chains shift through the placed netlists, not yet through final ones | scan-shift-3, scan-shift-2 |
| throughput, hits spread across banks | at least 0.99 flit per cycle | 1.000 | testbench run test=workload |
| throughput, scattered hits | none | 0.806 flit per cycle | testbench run test=scattered |
| hit latency | at most 12 cycles | 11 | testbench run test=latency |
| one-bank drain | at least 0.99 element per cycle | 1.000 | testbench run test=one_bank |
| testbench | every run passes | every run passes on the RTL at both levels, and on the bank's synthesized and final netlists | signoff bench, gatesim (bank-signoff-1) |
| coverage | 90% of lines and branches | top 99.8% lines, 99.7% branches; bank 99.4% and 99.3% | signoff coverage |
| mutants | 26 of 30 and 14 of 20 caught | top 29 and 17, bank 30 and 19; survivors argued | mutants-2 |
| equivalence | final netlist equal to synthesized and RTL | bank: passed | bank-signoff-1 |

The top has no GDS yet and no whole sign-off run: its global route ended with
279 cells over (top-route-3), and the first round of its detailed route took
51 minutes and left 50,491 violations, most on M2 (top-route-4). Flat timing
across the hierarchy, the IR split between the levels and the top's scan
shift on final netlists wait for it.

## RTL freeze

The RTL was frozen at commit 82b2aa4: the files under `rtl/` as of that
commit. From there on an RTL change needs a reason from a report, a review or
a failing test, recorded in `runs/`.

## Status

Closed: the specification, interface, design review (with the second review's
four cases) and model checking; the RTL of both levels, frozen; the Murphi
models (`make model`); the testbench with its twelve runs and its coverage;
the constraints of both levels in both modes; the scan chains of both levels
with their shift simulations (`make scan-shift-bank`, `make scan-shift-top`);
the four-state reset simulation (`make four-state`, in CI); the project's own
measurement scripts (`make metrics`, each seen to fail once); the bank's flow
to GDS with its views for the top, and its whole sign-off run
(runs/bank-signoff-1.rst), every miss of which is in `signoff/pending`.

Open:
- The bank's floorplan. Nets from the register files' pins to logic placed
  east of them cross the macros, which block every horizontal layer; global
  route leaves about 1,050 cells over and detailed route 335 markers at the
  south ends of two register files (runs/bank-route-1.rst, bank-route-7), and
  sign-off's routing, drc and lvs fail there. Turning the last register file
  east made it worse (runs/bank-fp-1.rst).
- The bank's timing after routing: no repair follows its own global route, so
  sign-off reads setup -222 ps, hold -18 ps on scan links, 829 slew misses and
  three clock-slew misses; IR drop is 1.08% against 1%.
- The bank's tree clocks its 338 clock gates about 170 ps ahead of the
  registers that make their enables (runs/bank-cts-2.rst); hold repair then
  adds buffers, mostly on the scan chains, which lifts utilization from 52%
  to 59.6% and the hold buffers to 8.78% of cell area; the routed skew is
  142 ps at the slow corner.
- The top's tree (runs/top-cts-1.rst): the tree builder balances the free
  registers against the banks' clock-tree paths but leaves the 33 gated
  branches about 470 ps early, so hold repair adds 6,920 buffers and still
  misses by 343 ps; the bank's gate-balancing script did not mend it at the
  top (top-cts-5).
- The top's routing, GDS and whole sign-off run. Its own global-route step
  (as the bank's) left 279 cells over (top-route-3); the first round of
  detailed route took 51 minutes and left 50,491 violations, most of them
  end-of-line keep-outs and shorts on M2 (runs/top-route-1.rst, top-route-4).
  Flat timing, the IR split and the top's scan shift on final netlists wait
  for it.
- Mutant survivors top 23, 95, 102, 106 and bank 105 are argued as invisible
  at the ports in runs/mutants-2.rst, from the RTL, not proved.
- Both levels are over their planned cell counts; the causes are in the
  specification, section Sizes. The locked limits give planned sizes of 52,000
  and 34,000 cells, twice the statement of work's estimates; this is listed in
  `signoff/pending`.

## Required tools

The project uses the tools installed on the `chip` machine and installs
nothing else but Debian's `make`, `python3-docutils` and, for `make model`,
`rumur`:

| tool | use |
|---|---|
| `signoff` | the project's sign-off command; only its `SIGNOFF PASS` counts as signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with slang | synthesis, floorplan, placement, clock tree, routing |
| Verilator, Icarus Verilog | testbench, scan shift and four-state simulation |
| rumur | the Murphi models (`make model`, outside CI) |

## Commands

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, the
four-state reset simulation, the bank's flow through global placement with its
constraint, macro and supply checks, the floorplan and scan check on the placed
bank, and `signoff run --early` on both levels. `make model` runs the Murphi
models. `make bank-place`, `make top-place` and the later stages build each
level under `build/` (the top is placed on views of the placed bank and builds
its tree on views of the routed one), and `make signoff` rebuilds every level
and runs the sign-off command on each. `make metrics` runs the project's own
measurements on the final databases, `make metrics-cases` shows each of them
failing on a bad input, and `make scan-shift-bank` and `make scan-shift-top`
shift patterns through every chain of the final netlists (the top's takes
over an hour).

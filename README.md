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

![amo_bank placed](runs/bank-place-6.png)

The bank after placement (run bank-place-6): the five register files on the
far edge, placement density below, every signal pin on the south edge. The
top (run top-place-4) places the eight banks in two rows about the spine:

![lyttelton_amo placed](runs/top-place-4.png)

## Targets and results

Figures are from the runs named, at the commit given in `runs/runs.csv`; the
register files have typical-only Liberty, so every timing figure that includes
them is an estimate. Nothing is signed off yet: no level has been routed, and
no whole `signoff run` has been made.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz | placed bank at the slow corner, ideal clock: WNS -12 ps, TNS -0.30 ns | bank-place-6 |
| core clock, top | 1.0 GHz | placed top on views of the placed bank, slow corner, ideal clock: WNS -38 ps, TNS -0.05 ns | top-place-4 |
| bank utilization | 52% | 52.0% (core 160.974 x 80.73 um) | bank-place-6 |
| bank cells | 26,000 planned | 31,198 at synthesis, 32,915 placed (QUEUE_DEPTH 4) | bank-place-6 |
| top's own cells | 17,000 planned | 37,156 at first synthesis | top-synth-1 |
| SLVT share | at most 25% of cells | 10.3% in the placed bank | bank-place-3 |
| throughput, hits spread across banks | at least 0.99 flit per cycle | 1.000 | testbench run test=workload |
| throughput, scattered hits | none | 0.806 flit per cycle | testbench run test=scattered |
| hit latency | at most 12 cycles | 11 | testbench run test=latency |
| one-bank drain | at least 0.99 element per cycle | 1.000 | testbench run test=one_bank |
| testbench | every run passes | 11 of 11 runs pass on the RTL | signoff bench |
| mutants | 26 of 30 and 14 of 20 caught | passed, 8 survivors listed | signoff mutants |
| skew, IR drop, hold buffers, routing, DRC, LVS | see the specification | not yet measured | none |


## Status

Closed: the specification, interface, design review and model checking
documents; the RTL of both levels at full size; the Murphi models (`make
model`); the testbench with its eleven runs; the constraints of both levels in
both modes; the flow through placement for both levels; the CI checks.

Open:
- Clock trees, routing, GDS, hand-off views of the routed bank and every
  whole sign-off run. The top has been placed only on views of the placed,
  unrouted bank, so its timing is an estimate.
- The project's own scripts for flat timing, skew, IR drop split, SLVT share
  and hold-buffer area, and the scan shift simulation of the top's sixteen
  chains. The four-state reset simulation (`make four-state`) and the bank's
  scan shift simulation (`make scan-shift-bank`) exist and pass (runs
  four-state-1 and scan-shift-1); neither is in CI yet.
- Five mutants survive (run mutants-1), each argued there; one of them (18)
  could in principle be seen at the ports and has no test.
- Coverage, which is measured from RTL freeze on. The RTL is not frozen.
- Both levels are over their planned cell counts (bank 23% at the smallest
  accepted QUEUE_DEPTH, top 2.2 times); the causes are in the specification,
  section Sizes.
- The locked limits give planned sizes of 52,000 and 34,000 cells, twice the
  statement of work's estimates; this is listed in `signoff/pending`.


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

It runs `signoff run --only lock,design,bench` on both levels, the bank's flow
through global placement with its constraint, macro and supply checks, the
floorplan and scan check on the placed bank, and `signoff run --early` on both
levels. `make model` runs the Murphi models. `make bank-place`,
`make top-place` and the later stages build each level under `build/`, and
`make signoff` rebuilds every level and runs the sign-off command on each.

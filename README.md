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

![amo_bank routed](runs/bank-route-16.png)

The bank as routed in run bank-route-16, its M4 wires shown: the five register files stand in two columns against the west
and east edges, pin edges inward, and every signal pin is on the south edge.
The top places the eight banks in two rows about a 90 um spine that holds its
own logic; the other pictures are in `runs/`.

## Targets and results

Figures are from the runs named, at the commit given in `runs/runs.csv` and
`runs/signoff.csv`; the register files have typical-only Liberty, so every
timing figure that includes them is an estimate. Nothing is signed off.

The bank. Its last whole sign-off, bank-signoff-15 (build bank-route-19,
commit 6d514e6), read SIGNOFF FAIL: 25 checks passed (routing, DRC, LVS,
slack, the bench, coverage and the mutants among them) with setup +14.3 ps
and hold +8.7 ps, grid and ir stayed open as 'tool:' rows, and its electrical
check failed on one pin, hold9875/A at 219.9 ps against 200. That pin's net
came from fill_index[2], whose pin stood below the operand register file, and
went round the whole west macro column (bank-pins-1). The pins now stand
between the macro columns, 2.4 tracks apart. The bank's build on that pin
plan, bank-route-20, routed clean after ten rounds (1 h 38 min at 12 threads), and its routed
repair's second route clean after eight; the last repair swapped 6 cells. A
run of sign-off's parasitics, slack and electrical checks alone
(bank-signoff-16) passed slack, setup +11.8 ps and hold +7.5 ps, and found 4
pins over 200 ps at every corner: the port retire_valid (270.9 ps at the slow
corner), whose port buffer stands 50 um from it, and three loads of two long
nets of few loads (head_tag[21], head_tag[8]), which the routed repair did
not buffer because its repair ran on wire-load estimates. It has no whole
sign-off run yet. bank-route-16
(commit e17de1f) is the last build whose sign-off (bank-signoff-13) left only
the grid and ir 'tool:' rows open, with setup +11.0 ps and hold +4.1 ps; its
production ECO needed Vt swaps alone (eco-prod-3), and prod-signoff-2 passed
26 checks, its electrical check open on the four register-file clock-balance
buffers of the frozen clock tree (161.8 to 164.1 ps against 140), which the
timer counts as data pins. The table's bank rows stay bank-route-16's where
no later run is named.

The top. No routed top holds the changed RTL (dafaa0b). On the frozen RTL and
an earlier bank the top reached global route without overflow, hold +6 ps and
setup -11 ps (top-grt-17), and a detailed route with no violation after six
rounds in 48 minutes (top-route-9); it has not been signed off, and the
figures marked first pass come from top-route-8 and top-signoff-3. On the
changed RTL, the placement on bank-route-19's views stopped on a divergence
(top-place-17), and global route on it needed 17 extra rounds against
overflow and read -229 ps and -160 ps before repair (top-grt-18, stopped).
Placed on the new bank's placed views, whose clock-tree paths are now zero
(the model writer had followed the untreed clock net), the top's global
placement converges and its placement ends at setup -2 ps and hold -4 ps with
ideal clocks (top-place-18, a probe in a scratch build); in the project's
build, on bank-route-20's abstract, it ends at setup -23 ps on the output
in_ready alone and hold -4 ps (top-place-19). Its grid and clock
tree were tried as well (top-fp-1, ir-grid-1, top-clock-1c).

| target | limit | measured | run |
|---|---|---|---|
| outline, bank | at most 13,600 um2 | 137.916 x 98.55 um, 13,591.6 um2 (passes) | bank-signoff-4 |
| outline, top | at most 180,000 um2 | 591.84 x 289.44 um, 171,302 um2 with the 90 um spine (floorplan trial) | top-fp-1 |
| core clock, bank | 1.0 GHz | sign-off, slow corner: WNS +11.8 ps on the current build, bank-route-20 (slack check alone); +14.3 ps on bank-route-19 and +11.0 ps on bank-route-16, whole runs (passes, with the 4 to 6 ps that flat timing loses in a block kept) | bank-signoff-16, bank-signoff-15, bank-signoff-13 |
| hold, bank | met at every corner | passes at every corner: worst +7.5 ps at the fast corner on the current build (slack check alone), +8.7 ps on bank-route-19, +4.1 ps on bank-route-16 | bank-signoff-16, bank-signoff-15, bank-signoff-13 |
| routing, bank | no violation | current build: detailed route clean after ten rounds and the routed repair's second route clean after eight (sign-off's routing check not run on it); bank-route-19: one short mended by a recorded wire edit, sign-off routing and DRC pass | bank-route-20, bank-route-19, bank-signoff-15 |
| DRC and LVS, bank | clean | both pass | bank-signoff-13 |
| slew, bank | 200 ps | current build: 4 pins over at every corner, worst retire_valid 270.9 ps at the slow corner (fails); bank-route-19: one pin, hold9875/A at 219.9 ps (fails); bank-route-16 had no pin over at any corner | bank-signoff-16, bank-signoff-15, bank-signoff-13 |
| clock slew, bank | 60 ps | passes at every corner in both modes, with each register file's clock pins on a buffer of their own; bank-route-11 read 63.8 ps on one pin at the typical corner | bank-signoff-8, bank-signoff-7 |
| IR drop, bank | 1% | not computed: OpenROAD's grid analysis finds the supplies not in one piece on this floorplan (tool fault, see `signoff/pending`; it passes once a layer lies above the M5 pin straps, grid-probe-1); the same grid on the first pass's floorplan read 0.373% VDD and 0.462% VSS (trial) | bank-signoff-4, ir-grid-1 |
| bank skew | at most 80 ps | 65.4 ps slow, 37.9 ps fast on the current build (passes), routed parasitics, register files' clock pins included; 63.2 and 49.7 ps on bank-route-16 | metrics-r20, metrics-r18 |
| hold-buffer area | under 8% of cell area | bank 3.83% on the current build (3.84% on bank-route-16); top 5.93% (first pass) | metrics-r20, metrics-r18, top-route-8 |
| bank utilization | 52% | 53.4% on the current build (standard cells over the core less macros and halos; target 52% within 5 points); 53.7% on bank-route-16 | metrics-r20, metrics-r18 |
| SLVT share | at most 25% of cells | bank 11.5% on the current build (15.5% on bank-route-16), top 4.1% (first pass) | metrics-r20, metrics-r18, top-route-8 |
| bank cells | 26,000 planned | 31,193 at synthesis, 37,499 after the tree, 39,260 routed (logic cells) | bank-route-16 |
| bank power | none | 54.9 mW on the sign-off workload | bank-signoff-13 |
| core clock, top | 1.0 GHz | first pass, slow corner: WNS -329 ps over 2,122 of 22,685 endpoints (open); on the new bank, -11 ps at global route (not routed) | top-signoff-3, top-grt-17 |
| hold, top | met at every corner | first pass: -269, -236 and -214 ps at the slow, typical and fast corners (open); on the new bank, +6 ps at global route (not routed) | top-signoff-3, top-grt-17 |
| routing, top | no violation | first pass: global route overflowed by 274 gcells and one round of detailed route left 49,832 violations (open); on the new bank with the 90 um spine, global route left none and the detailed route none after six rounds (sign-off not yet run) | top-route-8, top-grt-17, top-route-9 |
| DRC and LVS, top | clean | first pass: DRC 3,735 markers, LVS 2,223 shorts (open) | top-signoff-3 |
| IR drop, top | 2%, and 3% with a bank's own | first pass: 5.43% VDD, 4.98% VSS (open); the specification's grids read 1.346% and 1.404%, and 1.720% and 1.866% summed with a bank (trial on patched databases) | top-signoff-3, ir-grid-1 |
| skew across the hierarchy | at most 100 ps | first pass: 375.6 ps slow, 253.3 ps fast (open); the new tree keeps the top's registers within 27.1 ps slow of each other at the tree step (trial) | flat-timing-3, top-clock-1c |
| boundary registers' skew | at most 25 ps | first pass: 280.9 ps slow, 204.2 ps fast (open); the new tree's top side 18 ps, the bank's boundary registers 34 ps (trial) | flat-timing-3, top-clock-1c |
| flat timing across the hierarchy | met | first pass: slow setup -349.3 ps, hold -362.8 ps (open) | flat-timing-3 |
| top's own cells | 17,000 planned | 37,507 at synthesis, 55,386 placed with scan (first pass) | top-route-8 |
| scan | eight chains a bank, 16 at the top | bank: 8 chains of 1,035 and 1,036 flops shift through the current build's final netlist (and bank-route-16's); top: 16 chains shift through the first pass's final netlists | metrics-r20, metrics-r18, scan-shift-7 |
| throughput, hits spread across banks | at least 0.99 flit per cycle | 1.000 | testbench run test=workload |
| throughput, scattered hits | none | 0.808 flit per cycle | testbench run test=scattered (signoff bench on dafaa0b's RTL) |
| hit latency | at most 12 cycles | 11 | testbench run test=latency |
| one-bank drain | at least 0.99 element per cycle | 1.000 | testbench run test=one_bank |
| testbench | every run passes | every run passes on the RTL and on the bank's synthesized and final netlists | signoff bench, gatesim (bank-signoff-4) |
| coverage | 90% of lines and branches | bank 99.4% lines, 99.3% branches; top 99.8% and 99.7% (first pass) | bank-signoff-4, top-signoff-3 |
| mutants | 26 of 30 and 14 of 20 caught | top 29 and 17, bank 30 and 19; the five survivors are proved equivalent in functional mode, top 102 on the assumption of one fill for each fill credit at the bank, which a proof of the fill stage gives (fill-credit-1; the two proofs assume each other's asserts on register outputs, an argument not checked by a tool) | bank-signoff-4, mutants-3, mutants-8, fill-credit-1 |
| equivalence | final netlist equal to synthesized and RTL | bank passes; top passed on the first pass | bank-signoff-4, top-signoff-3 |

## RTL freeze

The RTL was frozen at commit 82b2aa4: the files under `rtl/` as of that
commit. From there on an RTL change needs a reason from a report, a review or
a failing test, recorded in `runs/`. One change followed, at dafaa0b, in the
top's register path alone: a CONTROL write now takes effect only with its
response, and a write during a core reset keeps STATUS bit 2, for the
failures of the testbench's `reset_writes` test on the frozen RTL
(runs/rtl-reset-writes-1.rst).

## Status

Closed: the specification, interface, design review and model checking; the
RTL of both levels, frozen; the Murphi models (`make model`); the testbench
with its twelve runs and its coverage; the constraints of both levels in both
modes; the scan chains of both levels with their shift simulations on final
netlists; the four-state reset simulation (in CI); the project's own
measurement scripts (`make metrics`, each seen to fail once); the first full
pass of both levels to GDS with a whole sign-off run of each.

Closed in closure so far:
- The bank's floorplan: the register files stand in two edge columns on a
  137.916 x 98.55 um outline (13,592 um2, within the 13,600 um2 goal), the pins
  between the macro columns, 2.4 tracks apart, with the element group beside
  the tags (bank-pins-1), and global route
  leaves no overflow; detailed route ends with no violation after nine rounds
  and sign-off's routing and lvs pass (bank-route-9, bank-signoff-4,
  runs/bank-fp-2.rst, runs/bank-route-9.rst).
- The bank's scan chains follow the clock gates' branches, and the hold
  buffers fell from 8.77% to 3.58% of cell area and the utilization to 51.5%
  against 52%.
- Repair on global-route parasitics at both levels, and a global-route stage
  that fails on any overflow left.
- Both supply grids are derived from the workload's current in the
  specification, section Power grid and IR drop (trial ir-grid-1: bank
  0.37%/0.46%, top 1.35%/1.40%, 1.72%/1.87% summed, on patched first-pass
  databases).
- The top's clock is built from the floorplan (trial top-clock-1c: the top's
  registers spread 27.1/17.0/21.6 ps at the slow, typical and fast corners
  against 168/153/143 on the stock tree).
- The spine is 90 um, with which the top's global route left no overflow on
  the new bank outline (trial top-fp-1, against 274 gcells at 70.2 um).
- The five mutant survivors are proved equivalent by sequential miters
  (`make mutants-proofs`, runs/mutants-3.rst and runs/mutants-8.rst).
- The production ECO is scripted (`flow/eco.mk`, `signoff/*_prod.toml`); its
  size on the first pass is in runs/eco-size-1.rst.

- The bank's tree, scan and repair changes (bank-route-10): the register
  files' clock pins are balanced to the registers' median (slow skew 105.8 to
  84.1 ps), each chain's output buffer stands at its port (the scan outputs'
  slew misses are gone), global route repairs with margins, and a last repair
  on the routed database swaps cells to a faster Vt of the same footprint
  (`make bank-eco`; setup -36.4 to +3 ps in its session, -2.0 ps at sign-off,
  with no wire changed).

- The bank's routing, timing, slew, tree and electrical repair: the register
  files' clock pins have buffers of their own, global route repairs slew to
  110 ps and splits nets of many loads into load groups (the slow ones and
  those on setup paths under the repair's margin), the block is routed once,
  and the last repair swaps Vt on the routed database. bank-route-16 passes 26
  of sign-off's checks with setup +11.0 ps and hold +4.1 ps
  (bank-signoff-13), and the project's own figures pass (metrics-r18: skew
  63.2/49.7 ps, utilization 53.7%, SLVT 15.5%, hold buffers 3.84%, scan shift
  of all eight chains).
- The bank's production ECO needs no new wire on this base: Vt swaps alone
  meet setup, hold at 10 ps of uncertainty and the 140 ps limit on every data
  pin but the four below (eco-prod-3, one cell resized).

Open:
- The bank's grid and IR: OpenROAD's grid check, which sign-off's grid and ir
  checks use, finds every layer under the M5 pin straps unconnected; on the
  placed bank the same grid passes it once M6 straps lie over M5
  (runs/grid-probe-1.rst). The rows stand in `signoff/pending` as tool faults;
  the project's own trace of the via stacks (`flow/ci_place_checks.tcl`, in
  CI) stands in for the connectivity check, and the bank's IR drop on this
  floorplan is not measured.
- The bank's hold margin: +4.1 ps at the fast corner, the low end of the 4
  to 6 ps that flat timing loses inside a block (bank-signoff-13).
- The bank's slew miss at hold9875/A (bank-signoff-15): its pin stood
  below the operand register file and its net went round the west macro
  column; the pins now stand between the columns (bank-pins-1, with a
  floorplan check that fails on a pin below a column). The bank's build on
  that plan (bank-route-20) no longer has that miss, but four other pins are
  over 200 ps at every corner (bank-signoff-16, see `signoff/pending`): the
  port retire_valid, whose port buffer stands 50 um from it, and three
  loads of two long nets of few loads, which the routed repair
  (`flow/eco/base_route.tcl`) did not buffer because its `repair_design`
  ran on wire-load estimates (EST-0027). It has not been signed off whole.
  The recorded wire edit of bank-route-18's short (route-fix-1) stays in
  `flow/amo_bank/route_mends.tcl`, where the mend stage finds no marker of
  it on the new route.
- The top's routed database now gets the bank's last repair (Vt swaps on
  failing setup and hold paths and on slew misses, every wire kept) before
  its final step; that stage has not run yet.
- The top: the register-path change after freeze (dafaa0b) and the bank's
  new pin plan need a new build of the top from its floorplan, which has
  not been run past placement. Its placement on the new bank converges now
  that the placed bank's views carry a zero clock tree (top-place-19: setup
  -23 ps on in_ready alone and hold -4 ps with ideal clocks). On the frozen RTL its tree step repairs hold in a
  command of its own (runs/top-cts-probe-1.rst: the port registers need
  about 64 ps from a port at the fast corner, since the 5% derates apply to
  the clock paths that they do not share with the port budgets' reference
  register), and its global route then ended with no overflow, hold +6 ps
  and setup -11 ps (top-grt-17), and its detailed route left no violation
  after six rounds (top-route-9). The top's sign-off, flat timing, skew
  across the hierarchy, IR split and scan shift on the new bank have not
  been run; its figures above are the first pass's.
- Flat timing, skew across the hierarchy, boundary skew and the IR split wait
  for the top's rebuild.
- Top mutant 102's proof assumes at most one fill for each fill credit at
  the bank's fill port, and the fill stage's proof (runs/fill-credit-1.rst)
  assumes the bank's one credit for each fill. Each assumption is the other
  proof's assert on register outputs, and the argument that the pair is
  sound was not checked by a tool. The top's wiring between the two is
  matched as text, not elaborated.
- The production ECO's electrical check: the four register-file
  clock-balance buffers (`macro_delay_*`) drive their clock pins at 161.8 to
  164.1 ps at the slow corner against the prod's 140 ps; the timer counts
  their outputs as data pins, and the prod's frozen clock tree keeps them
  (prod-signoff-2). Stronger buffers there would need a new base tree. The
  top's ECO, the hand-off and the release wait on the top.

## Required tools

The project uses the tools below as installed, and installs nothing else
but Debian's `make`, `python3-docutils` and, for `make model`, `rumur`:

| tool | use |
|---|---|
| `signoff` | the project's sign-off command; only its `SIGNOFF PASS` counts as signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with slang | synthesis, floorplan, placement, clock tree, routing |
| Verilator, Icarus Verilog | testbench, scan shift and four-state simulation |
| sby, Yosys, Yices (Z3 and ABC through `--engine`) | the mutant equivalence proofs (`make mutants-proofs`, outside CI) |
| rumur | the Murphi models (`make model`, outside CI) |

## Commands

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants` and, beside it,
`signoff run --only coverage` on both levels, the four-state reset simulation, the bank's flow through global placement with its
constraint, macro and supply checks, the floorplan and scan check on the placed
bank, and `signoff run --early` on both levels. `make model` runs the Murphi
models. `make bank-place`, `make top-place` and the later stages build each
level under `build/` (the top is placed on views of the placed bank and builds
its tree on views of the routed one). `make signoff` builds both levels of
both revisions to GDS (the bases and the production ECOs), runs `signoff run`
on all four configurations and then every project measurement (`make metrics`
with flat timing and the IR split, both scan shifts and the four-state
simulation), carries on past any step that fails, and fails if one did; only
`SIGNOFF PASS` counts for a configuration, and `build/signoff/summary.txt`
lists each step's result. `make metrics` runs the project's own
measurements on the final databases, `make metrics-cases` shows each of them
failing on a bad input, and `make scan-shift-bank` and `make scan-shift-top`
shift patterns through every chain of the final netlists (the top's takes
over an hour).

fill-credit-1: fills sent only against the bank's fill credit
=============================================================

The bank proof of top mutant 102 (mutants-8) assumes that a bank gets at most
one fill for each fill credit at its fill port. ``formal/fill_credit.py`` now
proves, on the fill stage of the top, that no bank is sent a fill without that
credit, stated in the bank proof's own terms. PDR proves it, and k-induction
with five step invariants proves it again. With the credit condition removed
from the send, both fail. All runs were made on 30289bc with the new script
uncommitted.

Property
--------

The bank proof keeps a ghost credit for the bank. The bank's registered reset
``reset_n_q`` sets it, a fill on ``fill_valid`` clears it, and a
``fill_credit`` pulse sets it again on the next edge. It assumes ``fill_valid``
high only while the ghost credit is set, in every cycle in which
``reset_n_q`` is high. The harness keeps the same ghost for each of the eight
banks, from the fill stage's ``fill_valid[b]`` and the bank's
``fill_credit[b]``, and asserts the same expression::

    always @(posedge clock)
      credit[b] <= !reset_n_q[b] || (credit[b] && !fill_valid[b]) || fill_credit[b];

    always @* if (checking && reset_n_q[b] && fill_valid[b]) assert (credit[b]);

The assert is therefore the bank proof's assumption word for word, for every
bank, with the ghost starting at 1 as there.

Model
-----

The proof is on ``amo_fill_stage`` alone, read with ``read_slang`` with the
package, the clock gate and the kit's clock gate model, and its clock gates
turned into enables by ``formalff -declockgate``, as in the mutant proofs.
Registers without a reset start from any value. The fill stage takes its
reset from a copy of the top's ``fill_reset`` register. The bank's
``reset_n_q`` is made from the same reset pin by a copy of the top's
``bank_reset_n`` register and of the bank's own register, so the bank leaves
reset one cycle after the fill stage, as in the top. Before it runs sby, the
script checks in the top and bank sources that these registers and the
``fill_valid`` and ``fill_credit`` connections of all eight banks are as the
harness copies them, and stops with ERROR if any differs.

Assumptions
-----------

* The core reset pin is low in the first two cycles and free after them, so a
  reset of any length may come at any time.
* Every other input of the fill stage is free, that is the response port
  (``mem_rsp_valid``, tag and data), ``read_sent``, ``power_reset`` and
  ``test_enable``. Scan mode is not assumed low here, and a response may come
  for any bank in any cycle.
* Bank b's ``fill_credit`` is free, except that it is low in a cycle in which
  the ghost credit of bank b is set. This is the rule that the bank pulses
  ``fill_credit`` once for each fill (Lyttelton-AMO interface, section Fills),
  written with the ghost, and it is the assert ``credit -> !fill_credit`` of
  the fill group of the bank proof. It lets a credit come back as early as the
  cycle after the fill, or never.

A copy of the harness without the last assumption failed in step 7, so the
proof does depend on it.

Each of the two proofs assumes the other's assert. Both asserts are about
register outputs, which an input can change only on the next edge, and each
proof's assumption can always be met in the current cycle by its free input
(``fill_valid`` or ``fill_credit`` low). A first cycle in which either assert
fails in the top would then need the other to have failed earlier, so together
they hold from reset. This step is an argument, not a tool run. It also takes
in the bank proof's assumption that ``scan_mode`` is low, so the pair covers
functional mode only, and both harnesses start with the reset held for two
cycles.

Runs
----

Each run took about a second with one solver process (Yosys 0.69, SBY 0.68,
Yices 2.7.0, the ABC in Yosys)::

    python3 formal/fill_credit.py --work build/fillcredit_runs
    python3 formal/fill_credit.py --work build/fillcredit_runs --induction
    python3 formal/fill_credit.py --work build/fillcredit_runs --bad
    python3 formal/fill_credit.py --work build/fillcredit_runs --bad --induction --depth 10
    python3 formal/fill_credit.py --work build/fillcredit_runs --cover
    python3 formal/fill_credit.py --work build/fillcredit_runs --bmc --depth 40

::

    fill_credit: sby PASS (abc pdr; 1 s; .../fill_credit)
    engine_0: Property proved.  Time =     0.28 sec
    fill_credit_induction: sby PASS (smtbmc yices, depth 4; 1 s; .../fill_credit_induction)
    summary: successful proof by k-induction.
    fill_credit_bad: sby FAIL (abc pdr; 1 s; .../fill_credit_bad)
    fill_credit_bad_induction: sby FAIL (smtbmc yices, depth 10; 1 s; .../fill_credit_bad_induction)
    fill_credit_cover: sby PASS (cover 20 steps from reset, not a proof; 1 s; .../fill_credit_cover)
    fill_credit_bmc: sby PASS (bmc 40 steps from reset, not a proof; 2 s; .../fill_credit_bmc)

PDR proved all eight asserts. The k-induction run adds asserts that the two
reset copies agree, that the fill stage's ``credit[b]`` and ``fill_valid[b]``
are never both set, that either is set exactly when the ghost credit is set
while the bank is out of reset, that during the bank's reset the stage holds
the credit with an empty queue, and that ``fill_valid`` implies the bank is
out of reset. With these it closes at depth 4. Without them, plain k-induction
at depth 10 ended UNKNOWN on the main assert.

The cover run reached, for every bank, a second fill after the bank had
returned the first one's credit, in step 9, so the assumptions leave the fills
reachable.

Seen to fail
------------

``--bad`` sends whenever the queue head is valid, without
``credit[head_bank]``. Both engines failed the main assert in step 7, and the
k-induction run failed two of its step invariants as well::

    failed assertion fill_credit._witness_.check_assert_fill_credit_sv_70_105 at fill_credit.sv:70.62-70.80 step 7

In the trace two responses for bank 0 arrive one cycle apart and the stage
sends them in steps 6 and 7, with no credit returned between them. A scratch copy in which
only bank 5 ignores its credit failed in step 8, which shows that the assert
of a bank other than the first is live.

Not done
--------

* The bank's side, that ``fill_credit`` stays low while the ghost credit is
  set, was not proved here. It rests on the fill group of the top 102 proof,
  which was proved under the assumption that this run discharges. The
  composition of the two is argued above and not checked by a tool.
* The top was not elaborated. Its reset registers and the connections of the
  fill ports are copied into the harness and checked by text matching only.
* Only the RTL was checked, not a netlist.
* Liveness was not checked. Nothing here shows that a credit comes back or
  that a queued response is sent.
* The script was not added to ``tests/mutants.mk`` or any other check, and
  the top 102 proof was not run again.

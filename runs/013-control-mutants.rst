The two surviving control mutants
=================================

Sign-off's mutant check on release 1.3's configuration left two survivors in
the control draw, both in logic that looked as if no port could see it. We
ran the check with ``signoff run signoff/tufa_crt_waited.toml --only
mutants,coverage,bench`` at four jobs (two for the later runs), each in a
folder of its own, on the RTL of this tree at 4 banks. The RTL was not
changed.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Commit
     - All modules
     - Control
     - Survivors
   * - ``97cbee2``
     - 30 of 30
     - 18 of 20
     - 100 (scheduler's last group), 106 (bank 1's history reset)
   * - ``0809478``
     - 29 of 30
     - 19 of 20
     - 21 (scheduler's slot above the last never taken first), 106
   * - ``5cbe973``
     - 30 of 30
     - 19 of 20
     - 106

Each run also passed the bench (16 of 16 items) and coverage. One mutant of
each draw was set aside by sign-off's RAM rule and one in the control draw
was replaced as proved equivalent, so every row counts 30 and 20 drawn.

The scheduler's last group
--------------------------

Mutant 100 loads ``last_group_q`` in cycles with no armed slot, where the RTL
keeps it. ``group_number`` is 0 then, so after an idle spell the first level
restarts its turn above group 0 instead of above the group served last. It
only matters when two groups become armed on one edge, and then it swaps
their wakes. The interface had left the order of wakes of different contexts
free, so no test could fail on it.

The requirements ask for round-robin grant selection, and the RTL already
keeps a precise rule, so the plan (Picking a wake) and the interface (Wake
order) now state it, and the reference model has it as ``group_turn``. The
waiting run ends with a case that arms two heads on one edge after an idle
scheduler: after a core reset, fillers put X's second request in slot group 1,
Y's head in group 9 and W's head in group 18. The return to Y takes the read
port from X's walk, so X's grant arms its next request in the same cycle as
the return to W arms W's head, with group 9 served last. On the RTL:

.. code-block:: text

   group turn: wakes of slot groups 0, 9, 18 and 1 answered at edges 19073, 19075, 19090 and 19091

Sign-off's run of mutant 100 at ``5cbe973`` (``mutants/runs/100.log``):

.. code-block:: text

   MISMATCH cycle 19110: group turn: the wake of slot group 1 answered at edge 19090, ahead of that of group 18 at edge 19091
   BENCH FAIL 1 mismatches in test waiting

At ``0809478`` the case ran at the start of the waiting run, and its closing
core reset moved the slots of the later fair-wakes case, whose fitting head
must be queued last and so sit in the upper slots of its group. Mutant 21
(the second level always taking the lowest armed slot) then passed. With the
case at the end of the run, the earlier cases see the state that they saw at
``97cbee2`` and print the same figures, and mutant 21 fails again:

.. code-block:: text

   MISMATCH cycle 16548: a fitting head among 24 armed ones of its slot group was answered 522 cycles after its return, above 420

The case relies on the quiet-tracker timing of the interface (a wake reaches
the request lane 18 cycles after its return). If that timing moved, the two
heads would no longer be armed on one edge. X's second request would then be
walked behind its first, ahead of Y and W, and the case would fail rather
than pass without testing the rule. It also checks that both returns were
transferred at the planned edges.

Bank 1's history reset
----------------------

Mutant 106 keeps the ``wrote`` bits of bank 1's two history registers
through a core reset. In the RTL they are cleared. In the mutant they hold
the update register's last write for one more cycle and then empty, because
the bank's clock runs through reset and the table clear. For two cycles the
stale bits can change the corrected and merge stages' data of operations
whose valid bit is low, and those data leave the pipeline before the clear
ends. No operation enters the bank while it clears, and the merge takes a
bank result only while its valid bit is set, so we expect no port to see the
mutant. That is reasoning, not a proof.

We tried to prove it with the equivalence checker, from a reset of both
designs with every input free after it (``tools/mutant_equiv.sh``, ``make
mutant-equiv``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Designs compared
     - Time allowed
     - Result
   * - whole tracker, RTL reference against the mutant's netlist (mutant
       in all four banks)
     - 1,200 s
     - no answer, no relation between the registers found
   * - whole tracker, RTL netlist against the mutant's netlist
     - 1,200 s
     - no answer, all registers paired but the two history registers
   * - bank 1 as the merge sees it (``tests/cases/mutants/bank_seen.sv``),
       both synthesized
     - 900 s
     - no answer, as above
   * - bank 1 as the merge sees it, with unset registers powering up alike
       in both designs
     - 1,800 s
     - no answer, the search for a relation stopped at 508 s
   * - bank 1 as the merge sees it, with the relation search allowed
       2,400 s
     - 2,700 s
     - no answer, the search stopped at 1,705 s

The committed script, ``make mutant-equiv
MUTANT=tests/cases/mutants/bank_history_reset.patch
MUTANT_HARNESS=tests/cases/mutants/bank_seen.sv EQUIV_WALL_S=900``, ends the
same way (the search for a relation stopped at 512 s) and fails with
``FAIL bank_history_reset: no proof`` and the checker's exit 2. The
checker's own lines are in ``tools/README.rst``.

The checker pairs every register except the two history registers, sees
them differ after a reset, finds no port that shows it, and cannot find the
relation that proves the difference harmless. The mutant therefore stays a
survivor with no proof. The script's bad case, bank 1's clear flag without
its reset (``tests/cases/mutants/bank_clear_reset.patch``), fails with a
difference at the write enable of the bank's first register file, as it
must, in about three minutes:

.. code-block:: text

   FAIL bank_clear_reset: bank_seen of the mutant differs from the RTL's after reset

Not checked
-----------

The eight-bank bench was run with the new case, which passes there. Its
``backpressure`` and both ``random`` runs fail at 8 banks on this tree with and
without the change (``waited`` mismatches), which belongs to the eight-bank
work. The group-turn case was run in both simulators at 4 banks and only in
Verilator at 8. Sign-off's mutant check was not repeated with another seed.

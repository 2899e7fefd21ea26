Trials AF to AI: the derivative's clock tree, with clock gates copied by place
==============================================================================

Run 022's layout of ``tufa_crt8`` missed our clock tree check: 31.4 ps of skew
against 30 and 303.1 ps of insertion against 300 (``runs/014-eight-bank-derivative.rst``).
The flow of ``7f5d943`` rebuilt on this machine (8 threads) gave the same
layout and the same figures, so the trials below start from it. Each ran the
flow from the clock tree stage on in a folder of its own, with the own check
read at the tree stage (estimated wires, with the platform's clock wire values)
and on the ECO stage's routed database (extracted wires).

Cause
-----

The latest sinks were the registers behind a few clock gates: the
scheduler's groups (``u_sched.g_group[N]``), the grant buffer and the bank
pipelines. Each scheduler group's 69 registers lie anywhere over about 100 by
75 um, or 25 by 150 um, of the middle band's north half, because each bit
stands near the bank that sets it. The tree reached each gate at a leaf
(about 156 ps at the slow corner) and then needed three more levels behind it,
with wires of 30 to 40 um each, so those registers came at up to 282 ps
(midpoint of early and late), against 250 ps for the earliest ungated ones.
The tree builder balances gated branches only coarsely, and its own estimate
of the spread (13.8 ps at the tree stage) was well under the timer's.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Copies
     - Skew, insertion at the tree stage (ps)
     - Skew, insertion routed (ps)
     - Setup, hold after the ECO (ps, flow)
   * - base
     - run 022's flow
     - none
     - 32.0, 305.7
     - 31.4, 303.1
     - +35.2, +12.1
   * - AF
     - the tree builder's own option to copy clock gates
     - none made
     - 32.0, 305.7
     - not run
     - not run
   * - AG
     - our copies, 40 um patches
     - 162
     - 26.8, 288.3
     - 29.6, 287.1
     - +5.9, +15.0
   * - AH
     - our copies, 30 um patches
     - 205
     - not read
     - 30.5, 274.8
     - +14.9, +14.9
   * - AI
     - AG, with the ECO's setup margin at 20 ps
     - 162
     - 26.8, 288.3
     - 29.6, 287.1
     - +20.8, +15.0

The tree builder's option made no copies, so the flow makes them itself
(``flow/cts.tcl``, section clock gates copied by place): each gate on ``clk``
whose registers spread over more than ``CTS_GATE_SPAN`` um has them halved
along the longer side of their box until every patch fits, with at least 8
registers a patch, and each patch gets a copy of the gate at its centre, on
the gate's own clock, enable and test enable nets. The copies keep the gate's
escaped name with ``_copyN`` after it, since run 004 showed that bare brackets
break the parasitics (``runs/003-clock-gate-copies.rst``).

AG brought the whole tree about 15 ps earlier and met both limits, skew with
0.4 ps to spare. The earliest sinks are now copies of the grant buffer's gate
(235.9 ps) and the latest a scheduler group (265.6 ps). AH's smaller patches
brought insertion down further but left a bank register early and missed the
skew. The copies cost setup: the routed layout came to the ECO stage 1.9 ps
short, and the ECO repairs only to its margin (5 ps), which left +5.9 ps. AI
sets that margin to 20 ps for the derivative and kept +20.8 ps, with the clock
tree unchanged. AI's settings are those of ``flow/tufa_crt8.mk`` from this
record's commit on. ``tufa_crt`` keeps ``CTS_GATE_SPAN`` = 0: its flow rebuilt
with the new ``flow/cts.tcl`` gave a final DEF and netlist equal byte for byte
to run 025's.

Checks on the copies
--------------------

On AG's layout, ``signoff run --only equiv,rtl,structure,crossings,slack,clocks,electrical``
passed all seven (``clocks`` after 42 minutes). On AI's, the scan check
(shift of the 16 chains and four capture patterns against the RTL) passed in
576 s.

Run 004 had shown that our own equivalence job could not follow copied gates
at 4 banks, and it cannot at 8 either. On AI's ECO netlist it ended without an
answer after 18.5 minutes, with 12,834 registers that it could not pair (the
tool's lines are in ``tools/README.rst``, section Equivalence).

It was not run on the derivative's layout without copies. CI does not run that
job on the derivative, and sign-off's ``equiv`` and ``rtl`` checks are the
proofs that the release rests on.

Run 025: ``tufa_crt`` from this tree
------------------------------------

Run 025 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``7f5d943`` with an empty build folder and an empty ``HOME`` (39.8 minutes).
It is the first sign-off of ``tufa_crt`` with the return-order fix, a new
all-layer release of the 4-bank tracker. Sign-off's verdict:

.. code-block:: text

   SIGNOFF PASS tufa_crt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are the ``tufa_crt`` rows of ``runs/signoff.csv``: setup +16.5 ps
and hold +12.0 ps at the worst corner, 89,921 placed cells, 12,976 um\ :sup:`2`
of cells, a drop of 1.04%, sign-off's ``clk`` skew 21.7 ps, mutants 100% and
control mutants 95.0%, coverage 98.4% of lines and 98.6% of branches. The
fairness case's longest wait grew from 244 to 540 cycles against release
1.2.1, since a request now waits behind an older second return; its goal
passed. Every own check passed in the same ``make signoff``: clock tree 19.0
ps of skew and 236.2 ps of insertion, SLVT 7.8%, latency 10 cycles in every
bank, the farthest bank, the views, the spares and the scan check with
capture (307 s).

Run 026: the derivative from ``21ad870``
----------------------------------------

Run 026 is ``make signoff LEVEL=tufa_crt8 SIGNOFF_ARGS=--record`` on a clean
checkout of ``21ad870`` with an empty build folder and an empty ``HOME`` (69.3
minutes, beside run 027). Its final DEF is byte for byte AI's.

.. code-block:: text

   SIGNOFF PASS tufa_crt8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS skew: 29.6 ps (limit 30), u_gnt_out.storage_q[10][47]$_DFFE_PP_/CLK at 235.9 to u_sched.g_group[7].ready_bits_q[20]$_SDFF_PP0_/CLK at 265.6
   PASS insertion: 287.1 ps late arrival at most (limit 300)
   make signoff: PASS

Against run 022:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022
     - Run 026
   * - Setup, hold at sign-off (ps)
     - +38.6, +12.8
     - +19.9, +14.6
   * - Own clock check, skew and insertion (ps)
     - 31.4, 303.1
     - 29.6, 287.1
   * - Sign-off's ``clk`` skew (ps)
     - 31.0
     - 31.9
   * - Placed cells
     - 133,466
     - 133,383
   * - Wire length (m)
     - 1.25
     - 1.38
   * - Power (mW)
     - 145.6
     - 148.4
   * - SLVT share
     - 8.6%
     - 7.3%

Every own check passed: the scan check with capture (677 s), the views, the
latency table (10 cycles in every bank), the farthest bank, the SLVT share,
utilization, spares (29.3 um at most) and the floorplan check (18 items,
the middle band's west half at 64.3%). The mutant run caught 29 of 30 (two of
them hung) and 20 of 20 control mutants; survivor 23 of run record 012 is
still alive. The records ``runs/latency_table8.rst`` and
``runs/farthest_bank8.rst`` were written in a clean tree of ``21ad870`` from
run 026's layout.

Run 027: release 1.3 from ``21ad870``
-------------------------------------

Run 027 is ``make release-1.3`` on another clean checkout of ``21ad870``. Every
check passed but ``record``:

.. code-block:: text

   FAIL  record       34 of 35 items passed, 0 s
         fail bench_fair_wake_cycles: 540, recorded as 244 (within 4.88)

Every layout figure equals release 1.3's record. The fairness figure differs
because the rebuilt release runs the bench of its sources (``a62f17d``), whose
fairness case puts the fitting head in each of 25 places, each from a core
reset (run record 011), while release 1.3's record of run 017 came from the
older case with one place. ``make release-1.3 SIGNOFF_ARGS=--record`` on the
same build then passed with the new figure recorded, and every own check
passed again (our clock check 23.5 ps and 268.2 ps, as run 017).

Release runs
------------

After the records of runs 025 to 027 landed at ``074cca0``, each tree was moved
to that commit (only ``runs/``, the README and the picture changed) and
``signoff run --release`` ran on its build, each with ``record`` judged:

.. code-block:: text

   run 028  SIGNOFF PASS tufa_crt8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   run 029  SIGNOFF PASS tufa_crt_waited: 30 passed; not applicable: antenna, rebuilt, levels, faults
   run 030  SIGNOFF PASS tufa_crt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 028 took 45.3 minutes on run 026's build and run 029 33.2 minutes on run
027's. Run 030 ran on a new clean checkout of ``074cca0``, whose ``make views``
rebuilt ``tufa_crt`` with a final DEF, netlist and views equal byte for byte to
run 025's and a GDS equal but for its time stamps; it took 28.6 minutes. A
first start of run 029 on the tree before it had moved, with the record of run
027 still uncommitted in it, was stopped within seconds and started again.

So release 2.0 is ``tufa_crt8`` (runs 026 and 028) with release 1.3 of
``tufa_crt`` rebuilt from the same commit (runs 027 and 029), and ``tufa_crt``
from this tree is release 1.4 (runs 025 and 030).

The records ``runs/latency_table.rst`` and ``runs/farthest_bank.rst`` of
release 1.4 were then written in a clean tree of ``074cca0`` from run 030's
layout: 10 cycles in every bank, and the farthest bank (bank 2, 201 um from the
crossbar) meets every hop.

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
passed ``structure``, ``equiv``, ``crossings``, ``electrical``, ``slack`` and
``rtl``. On AI's, the scan check (shift of the 16 chains and four capture
patterns against the RTL) passed in 576 s.

Run 004 had shown that our own equivalence job could not follow copied gates
at 4 banks. CI does not run that job on the derivative, and sign-off's
``equiv`` and ``rtl`` checks are the proofs that the release rests on.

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

Runs 031 to 037: area and power recovery of the eight-bank tracker, release 2.1
================================================================================

Release 2.0's ``tufa_crt8`` (run 026) had 19,372.5 um\ :sup:`2` of standard
cells and 148.4 mW against targets of 16,466 um\ :sup:`2` and 133.6 mW for
this release. The unit report of run 026 (``runs/016-area-and-power-by-unit.rst``)
put 53% of the cell area in the banks, 1,862 registers in each, and showed
that each bank's pipeline gate was open in 88% of the workload's cycles. The
changes that followed are described in the plan (section Area and power
recovery) and were reviewed before the first layout (design review rows 34 to
40).

Trial synthesis
---------------

Run 031 is the trial synthesis of the recovered RTL at full size, counted as
run 020 was. It set the derivative's outline.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Registers
     - Cells with flops at scan size (um\ :sup:`2`)
     - Outline at 62% (um)
   * - run 026 (``21ad870``, release 2.0)
     - 105,202
     - 23,637
     - 16,614
     - 173.124 x 259.200 (from run 020)
   * - ``cc8d896``, bank pipeline only
     - 98,342
     - 18,853
     - 14,677
     - 166.860 x 250.560, not kept
   * - run 031 (``106f9d5``), with the tag delay line
     - 95,310
     - 18,165
     - 14,324
     - 165.996 x 248.400

The first outline was derived before the request tags left the banks. Since
that change shrinks the netlist, the outline was derived again from run 031
before any layout was kept, so the die is neither padded nor cut.

With ideal clocks at synthesis, the new corrected stage (macro read data to
``entry5_q``) had +55 ps, the merge stage +194 ps and the update loop +79 ps,
against +72, +178 and +120 ps for release 2.0's netlist. After placement the
corrected stage was the worst path, at +25.5 ps (trial AL's floorplan).

Trials
------

Each trial ran the whole flow at 8 threads in a build folder of its own. Cell
area is the standard cells of the final DEF without fillers and taps, as
sign-off counts it. Skew and insertion are our clock tree check on the final
database. Setup and hold are the ECO stage's figures on the routed layout.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cell area (um\ :sup:`2`)
     - Skew, insertion (ps)
     - Setup, hold (ps)
   * - AJ
     - ``cc8d896`` at the first outline, gate copies (40 um) and ECO setup
       margin 20 ps as in release 2.0, hold margins 5 and 4 ps
     - stopped after the tree
     - tree builder's skew 43.0
     - -10.8 after the tree
   * - AK
     - AJ without gate copies
     - 16,858.2
     - 23.7, 272.6
     - +20.8, +7.7
   * - AL
     - ``b41e9b5``: tag delay line, outline of run 031, one write-mask tie a
       macro, ECO setup margin 5 ps
     - 16,392.9
     - 21.7, 261.5
     - +6.7, +6.0
   * - AM
     - AL, with the scan chains keeping flops behind one clock gate together
       within each band
     - 16,687.5
     - 25.5, 291.8
     - +10.8, +5.5

In AJ the tree builder copied the per-stage gates as well, and the copies'
branches made the tree worse, not better, so the copies are off at both
levels. In AK, sign-off's power check on the routed layout
(``signoff run --only power,slack,clocks``) gave 126.3 mW: 36.5 mW in the
macros' own clocks and pins, 11.8 mW in registers (24.7 in run 026), 9.1 mW
in the clock tree (13.6) and 8.9 mW in logic (13.7), besides the fixed 60 mW.
Its slack check passed at every corner in both modes.

The latest sinks are still the scheduler's registers. On AK's placement the
32 groups of 69 registers each spread 38 to 81 um east to west and 8 to 105
um north to south, over the free rows of the band's west half and, for a few
bits, the free ends of the north payload strip, because the scheduler has no
region and the band is nearly full. The arms that set the bits all come from
the merge, so no single bank pulls them. Without copies the tree reached them
at up to 242 ps in AL, against 220 ps for the earliest bank registers.

AM was meant to take hold buffers off the scan paths, since 1,725 of the hold
buffer chains of AK ran from one bank stage's flop to the scan input of
another stage's. It left the hold buffers as they were (6,730 against 6,460),
and its tree and repair came out worse, so the change was not kept.

Hold repair to 5 ps before routing (15 in release 2.0) took the hold buffers
from 9,842 cells and 833 um\ :sup:`2` to 6,460 and 530 um\ :sup:`2`, and the
write-mask ties from 2,261 cells to 229.

The 4-bank level
----------------

``tufa_crt`` keeps its frozen outline. Its flow at commit ``b41e9b5`` (5
threads, trial) gave 11,923.8 um\ :sup:`2` of cells against 12,976.4 in run
025, our skew 25.8 ps and insertion 247.3 ps, and setup +5.6 ps and hold
+7.5 ps on the routed layout.

Runs 032 and 033
----------------

Both are ``make signoff SIGNOFF_ARGS=--record`` on clean checkouts of
``c5ae499`` with empty build folders and an empty ``HOME``, at 8 threads.

Run 032 (``tufa_crt8``) gave ``SIGNOFF PASS`` (28 passed, ``lock`` judged) and
every own check passed. Its layout equals trial AL's.

Run 033 (``tufa_crt``) gave ``SIGNOFF PASS`` as well, but two own checks
failed, so ``make signoff`` failed::

    FAIL liberty slow setup: least margin -3.4 ps at ret_data[18] (budget 417 ps)
    FAIL skew: 37.0 ps (limit 30), u_slot_alloc.g_group[17].free_bits_q[27]$_SDFF_PP1_/CLK
         at 214.4 to u_sched.g_group[9].busy_bits_q[22]$_SDFF_PP0_/CLK at 251.4

At 8 threads the 4-bank tree came out unlike the 5-thread trial. The latest
register, in scheduler group 9, stood 50 um from its group's gate, whose own
tree then ran back across the band behind two leaf buffers in series.
Sign-off's worst setup slack was +9.4 ps, and the slow Liberty view of the
block missed the return ports' budget by 3.4 ps.

.. list-table::
   :header-rows: 1

   * - Trial (4 banks, 8 threads)
     - Change on ``c5ae499``
     - Cell area (um\ :sup:`2`)
     - Skew, insertion (ps)
     - Setup, hold after the ECO (ps)
     - View margin (ps)
   * - run 033
     - none
     - 12,081
     - 37.0, 271.3
     - +9.4, +8.2 (sign-off)
     - -3.4
   * - AN
     - gates copied in 40 um patches, routed setup margin 15 ps
     - 12,236.0
     - 22.8, 292.1
     - +16.1, +10.3
     - +24.2
   * - AO
     - each gate moved to the centre of its registers, no copies, routed
       setup margin 15 ps
     - 12,057.9
     - 27.4, 278.5
     - +16.1, +10.2
     - +23.6

AO went into ``flow/tufa_crt.mk``. It costs less area than AN and keeps 21.5 ps
of insertion margin, against 7.9 for AN, at 2.6 ps of skew margin against 7.2.
Both levels' smaller hold margins and write-mask ties moved into their level
files, and ``flow/settings.mk`` holds release 1.2.1's values again, since
release 1.3's base layers are built from it alone.

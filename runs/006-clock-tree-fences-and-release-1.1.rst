Run 010: the clock tree without fences, and release 1.1
=======================================================

Release 1.0 (run 009) left three of our own checks failing: 52.1 ps of skew
on ``clk`` against the plan's 30 ps, the slow Liberty model 9.1 ps short of
the port budget at ``ret_data[9]``, and 65.1% in the east half of the middle
band against 65%. This record follows the trials that closed them, from the
routed database of run 009 to run 010 on a clean checkout.

What held the skew
------------------

We grouped every ``clk`` sink of run 009 by its leaf net and traced each leaf
back to the port. Within a leaf the sinks lay 1 to 3 ps apart, so the spread
was between leaves. The earliest leaves (225 ps) were those of bank 2's gated
pipeline, the latest (277 ps) free leaves and gated scheduler groups in the
north half. All leaf buffers of a bank stood in one row on the edge of the
bank's fence (y = 133.4 um for bank 2), with leaf nets of 36 to 59 um reaching
up into the fence. The trunk ran 92 um from the port to the centre, up 55 um
to a row at y = 177 um, back down to 133 um and up again, once for every
level:

.. code-block:: text

   clkbuf_leaf_166_clk   BUFx12f  ( 55.7, 133.4)  out 262.6 ps
   clkbuf_7_5__f_clk     BUFx12f  ( 45.8, 133.4)  out 237.6 ps
   clkbuf_6_7_0_clk      BUFx12f  ( 54.3, 177.4)  out 210.7 ps
   clkbuf_5_4_0_clk      BUFx8    ( 56.8, 177.4)  out 186.7 ps
   clkbuf_4_1__f_clk     BUFx8    ( 58.5, 132.6)  out 148.9 ps
   clkbuf_3_0__f_clk     BUFx12f  ( 51.6, 133.4)  out 117.3 ps
   clkbuf_2_0_0_clk      BUFx12f  ( 55.0, 177.1)  out  90.3 ps
   clkbuf_1_0_0_clk      BUFx12f  ( 66.2, 121.8)  out  61.4 ps
   clkbuf_0_clk          BUFx16f  (  0.1,  99.1)  out  28.8 ps

A fence closes its rows to every cell outside its group, and the tree's
buffers belong to no group, so the tree builder could not place them among
the registers that they drive. The fences matter only to global placement,
which is done by then, so ``flow/cts.tcl`` now removes them before the tree is
built. On the placement of run 009 the tree builder then reported 15.7 ps of
skew over 228.0 to 243.7 ps where it had reported 37.6 ps over 234.9 to
272.5 ps, and the largest slew at a register fell from 64.0 to 38.4 ps.

Trials
------

Each trial started from the placement of run 009 unless it says otherwise,
ran at seven threads in the trial and grid worktrees, and was judged with
``make check-clock-tree`` or the same measure on a saved stage.

* **K:** the tool's tree repair on the routed database of run 009, with a
  skew limit of 25 ps, took the skew from 52.1 to 31.6 ps. Judged by skew
  alone, or without timing, its first round was undone because setup went
  from met to failing. With the setup uncertainty lifted during the repair it
  reached 28.8 ps, but it did so by downsizing the buffer under one branch of
  the root, so every sink moved about 10 ps later and the latest reached
  284 ps, whose late arrival lies over the 300 ps limit.
* **L:** the same repair on the estimated tree before routing and again on
  the routed one gave 34.6 ps. In run 009 the gated scheduler branches had
  come out up to 15.7 ps later after routing than in the estimate, so a repair
  before routing balanced against the wrong figures.
* **M:** fences removed before the tree. After routing, with no repair,
  37.6 ps, 273.4 ps of insertion, and the ECO ended at +29.1 ps of setup and
  +10.3 ps of hold. The routed leaves now moved by -9.5 to +5.5 ps from the
  estimate, against -8.3 to +15.7 ps before. The repair on the routed tree then
  gave 30.0 ps, with the flops within 28.3 ps and the register files'
  clock pins earliest.
* **N:** M with the register files aimed 7 ps past the flops' centre and the
  routed repair in the ECO stage, once without the repair before routing
  (22.6 ps, ECO setup +7.7 ps) and once with it (24.7 ps, setup +26.9 ps,
  hold +11.4 ps). A whole ``signoff run`` on the second layout passed every
  check but ``record``, whose recorded figures were those of run 009. It put
  the skew at 28.1 ps.
* **O:** the density. Waiting-table channels of 13 um in place of 14 left the
  east half at 65.1%, because the channels only move free rows within the
  band. A placement density of 0.58 in place of 0.60 let more of the
  scheduler spill into the free rows of the bank bands: 64.7%. The full flow
  on it gave 27.3 ps, with one register file's read clock the latest sink at
  239.4 ps, so at 7 ps the macros aimed too late. Over the two layouts of N
  the macros had come out 3 to 4 ps late of the middle of the window.
* **P:** O with the macros aimed 4 ps past the centre, at eight threads:
  25.9 ps (flops 212.7 to 238.6 ps, macros 221.9 to 230.4 ps), 257.5 ps of
  insertion, ECO setup +6.7 ps and hold +13.5 ps, every floorplan item
  passing. These are the settings of run 010.

The stage hashes had ignored most floorplan settings, because a comment line
inside that section of ``flow/settings.mk`` ended it. The first try of O
therefore reused the old floorplan, which we saw in its stage log and ran
again after the fix.

Run 010
-------

Run 010 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``500c283`` with an empty build folder, at eight threads. Its layout is the
layout of trial P, since the stages repeat exactly at a fixed thread count.
The checkout stood where sign-off found no locked limits, so ``lock`` was not
applicable there, and ``signoff run --only lock`` on the same commit in the
working tree passed it. Everything else passed:

.. code-block:: text

   PASS  slack        33 of 33 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        12 of 12 items passed
   SIGNOFF PASS tufa_crt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and so did every one of our own checks:

.. code-block:: text

   PASS skew: 25.9 ps (limit 30), u_sched.g_group[16].busy_bits_q[6]/CLK at 212.7 to u_sched.g_group[21].busy_bits_q[18]/CLK at 238.6
   PASS insertion: 257.5 ps late arrival at most (limit 300)
   PASS region_density: limit 65%: ..., middle_west 64.0%, middle_east 64.7%
   PASS liberty slow setup: least margin 6.5 ps at ret_data[22] (budget 417 ps)
   make signoff: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 010
   * - Clock skew, our check and sign-off's (ps)
     - 52.1, 53.5
     - 25.9, 25.3
   * - Latest late arrival of ``clk`` (ps)
     - 297.3
     - 257.5
   * - Setup and hold at sign-off (ps)
     - +9, +11
     - +10, +13
   * - Least setup margin of the SS model at the ports (ps)
     - -9.1
     - +6.5
   * - East half of the middle band after placement
     - 65.1%
     - 64.7%
   * - Placed cells
     - 91,306
     - 89,119
   * - Static drop, VDD and VSS (%)
     - 1.37, 1.50
     - 1.24, 1.23
   * - Power (mW)
     - 104.1
     - 102.6
   * - Mutants killed (control)
     - 86.7% (85.0%)
     - 96.7% (85.0%)

The margins are thin. Setup at sign-off is +10 ps, the ports of the slow
model have 6.5 ps, the skew 4.1 ps and the density 0.3 points. The setup
paths that bind run from ``ret_data`` into the ingress entries, whose clock
arrival against the mean sets their budget.

Run 011 is the release run, ``signoff run --release``, on the build of run
010 from a worktree at ``af8ac2d``, the commit that records run 010 and
empties ``signoff/pending``. The commits between ``500c283`` and it change
records and documents only, so the build is the one that those files
describe. With the locked limits in reach, ``lock`` was judged, and
``record`` held the layout to the figures that run 010 had written:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  record       35 of 35 items passed
   SIGNOFF PASS tufa_crt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Surviving mutants
-----------------

The testbench gained three checks for the escapes listed in the record of
release 1.0, each seen to fail on its mutant applied by hand to a copy of the
RTL and to pass on the real one:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test
     - Failure on the mutant
   * - ``u_xbar.request_age_q`` cleared by every request
     - waiting
     - a request to the bank of waking contexts waited 574 cycles for its
       answer, above 76 (74 on the real RTL)
   * - ``u_sched`` round robin picking the lowest ready slot
     - waiting
     - a fitting head among 24 armed ones of its slot group was still
       unanswered 759 cycles after its return, above 420 (244 on the real RTL)
   * - waiting-table injection unit compared with bit 1 inverted
     - errors
     - the flip armed for waiting macro 5 came back from the record in macro 7

The fourth escape, the last-group register of the scheduler loaded when no
group is ready, still passes every run. It changes only which group goes
first when two become ready in the same cycle after an idle one. The plan
calls the picker a two-level round robin and fixes no order after an idle
cycle, and the interface specification fixes order only within a context, so
a test would hold the design to a rule that neither document states. The RTL
itself loads the register in every cycle with a ready group, picked or not.
The mutant stays listed.

After run 010 the corrected waiting-record flip was checked the same way as
the uncorrectable one: it must be counted at the wake of the record in the
armed macro. With the injection unit's bit 1 inverted it was first counted at
the wake of macro 1, where macro 3 was armed. That mutant was already killed
by the uncorrectable case, so the count of killed mutants does not change, and
the figures of run 010 come from the testbench before this check.

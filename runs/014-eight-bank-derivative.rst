Runs 020 and 021: the eight-bank derivative's outline and first layout
=======================================================================

Run 020 was the trial synthesis of ``tufa_crt8`` at full size, ``make synth
LEVEL=tufa_crt8`` at commit ``97cbee2`` on 8 threads. Run 021 was the first
layout, ``make gds LEVEL=tufa_crt8`` from that netlist's RTL with the spare fix
of review row 30 (commit ``fad3207``; its RTL has release 1.3's function, the
``ID`` change included, but not the return-order fix of run record 012), then
``make signoff LEVEL=tufa_crt8 SIGNOFF_JOBS=4`` in the same working tree.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tufa_crt8`` (run 020)
     - ``tufa_crt`` (same rules, base netlist of run 016)
   * - synthesized cells, registers
     - 104,097, 23,636
     - 72,923, 16,149
   * - cells with flops at their scan twin's size (um\ :sup:`2`)
     - 16,572
     - 11,379
   * - macros (um\ :sup:`2`)
     - 11,236 (40)
     - 6,742 (24)
   * - area needed at 62% (um\ :sup:`2`)
     - 44,852
     - 29,227
   * - die by the 4-bank rounding
     - 173.016 x 261.360 um, aspect 1.511
     - 139.644 x 209.520 um (the outline frozen earlier is 137.808 x 207.360)

The 4-bank rounding misses the aspect limit of 1.49 to 1.51, so the outline is
the smallest die on the site and row grid with the area and an aspect inside
the limit: 173.124 x 259.200 um, 61.97%, aspect 1.497.

Placement and the scheduler
---------------------------

Placed with the scheduler free, as ``tufa_crt`` is, the placer put it in one
block across the north half of the middle band, between the bank mouths, and
the band's two halves reached 64.1% and 64.2% against the 65% limit (floorplan
check, 18 of 18 passed). Placement ended at +23.9 ps by its own estimate. A
fence in the band would leave less room than the free placement already
takes, and the review noted the same margin, so the scheduler stays free.

The farthest-bank check on the placed database with ideal clocks
(``CHECK_IDEAL_CLOCKS=1``) found bank 7 farthest, 238 um from the crossbar,
and every hop met:

.. list-table::
   :header-rows: 1

   * - Hop, bank 7, slow corner
     - Planned
     - Placed
     - Final (run 021)
   * - crossbar to bank input, lane A
     - about +110 ps
     - +181.3 ps
     - +125.3 ps
   * - bank result to merge, lane A
     - about +130 ps
     - +228.4 ps
     - +139.5 ps
   * - merge to grant output
     - about +100 ps
     - +140.4 ps
     - +97.9 ps
   * - merge to scheduler
     - about +350 ps
     - +349.1 ps
     - +324.6 ps

The request and return ports are the thinnest paths (+2.9 and +1.3 ps in the
farthest-bank check's own timing, +15.1 ps for the whole design at sign-off).

Routing and sign-off
--------------------

The whole flow took about six minutes on 8 threads. Detailed routing left no
violation, and the flow gate passed in both modes. Sign-off passed every
check but ``record``, which fails because ``runs/signoff.csv`` has no row for
``tufa_crt8`` yet:

::

    PASS  drc          3 of 3 items passed, 2631 s
    PASS  ir           2 of 2 items passed, 1496 s
    PASS  slack        33 of 33 items passed, 1067 s
    PASS  mutants      2 of 2 items passed, 2922 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF FAIL tufa_crt8 (not signed off): 28 passed; failed: record

Setup +15.1 ps, hold +10.6 ps, 129,998 placed cells (2,436 spares in 84
groups), cell area 18,875 um\ :sup:`2`, utilization 67.6%, drop 1.46%, power
144 mW, sign-off skew 26.1 ps. The own checks all passed: skew 27.7 ps and
insertion 299.7 ps (limits 30 and 300), SLVT 10.3%, the latency table (10
cycles in every bank), the scan check with four capture patterns on 23,636
flops in 16 chains (1,569 flops on each clk chain), the views and the spares
(29.4 um at most). Sign-off took about 55 minutes with 4 jobs, and the own checks about 15
more.

What this run does not show: the testbench was merged into the same tree while
sign-off ran, so its bench, coverage and mutant figures are not a record (run
record 011 gives them), and the layout has no return-order fix. With that fix
the layout was built again in the same tree; it routed with no violation and
passed the gate at +33.4 ps setup and +12.1 ps hold by the flow's own
timing. The release run of the derivative is a clean-checkout ``make signoff
LEVEL=tufa_crt8`` with ``--record``.

Run 022: the release candidate
------------------------------

Run 022 was ``make signoff LEVEL=tufa_crt8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record``
on a clean checkout of ``984b1ce`` (this tree's RTL with the return-order fix)
with an empty build folder and an empty ``HOME``. It took 68.8 minutes.

::

    PASS  drc          3 of 3 items passed, 3305 s
    PASS  mutants      2 of 2 items passed, 3599 s
    N/A   record       34 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tufa_crt8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL skew: 31.4 ps (limit 30), u_stats.g_counter[0].count_q[25]$_SDFFE_PP0P_/CLK at 250.3 to u_sched.g_group[18].ready_bits_q[10]$_SDFF_PP0_/CLK at 281.8
    FAIL insertion: 303.1 ps late arrival at most (limit 300)
    FAIL trace of chain 0: broken after 1261 flops: it passes through rebuffer10702 (CKINVDCx20_ASAP7_75t_SL, pin Y)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021
     - Run 022
   * - setup, hold (sign-off)
     - +15.1 ps, +10.6 ps
     - +38.6 ps, +12.8 ps
   * - placed cells
     - 129,998
     - 133,466
   * - skew, insertion (own check)
     - 27.7 ps, 299.7 ps
     - 31.4 ps, 303.1 ps
   * - densest region
     - 64.2%
     - 64.3%
   * - SLVT
     - 10.3%
     - 8.6%
   * - drop
     - 1.46%
     - 1.46%

The scan failure was the check's: timing repair had put a clock inverter
(CKINVDCx20) on chain 0, and the tracer knew only INV, BUF and HB cells. With
``8d9b78e`` it counts CKINVDC as an inverter, and on run 022's layout all
23,637 flops trace onto the 16 chains and the shift and four capture patterns
pass (596 s).

The clock tree failure is real and open. The earliest sinks are ungated
statistics and allocator flops at about 250 ps and the latest the gated
scheduler groups and bank pipelines at about 282 ps (303 ps late), on a tree
that is about 40 ps deeper than ``tufa_crt``'s. Run 021 met the limits by
2.3 and 0.3 ps, so the return-order fix's one register and the changed
placement were enough to tip them. Trial AE (stronger trunk buffers, BUFx12f
and BUFx16f with a BUFx24 root, from run 022's placement in the working tree)
gave 32.7 ps and 307.0 ps and was dropped. The next step is to lower the gated
branches' latency, not the trunk's.

The records ``runs/latency_table8.rst`` and ``runs/farthest_bank8.rst`` come
from run 022, written in a clean tree of ``1c83990`` with the layout read from
run 022's tree: 10 cycles in every bank, and bank 7, 207 um from the crossbar
by the centres of its registers, meets every hop (crossbar to bank input
+132.4 ps, merge to grant output +125.5 ps).

Runs 003 to 006: the slew fix, and clock gates copied by location
=================================================================

Run 003 took the flow of commit ``ef4672b`` to GDS, with the scan enable tree
repaired for slew, and ran ``signoff run`` whole on it. ``electrical`` now
passed all 13 items, so the 67 slew misses of run 002 were all on that tree.
The run ended in ``SIGNOFF FAIL`` with ``ir`` (11.27% on VDD, 9.43% on VSS) and
``goals`` (recovery at 112) failed, as in run 002. Setup slack at SS was
+0.013 ns and hold +0.009 ns, and sign-off read 35.9 ps of ``clk`` skew.

Skew
----

In run 002 our clock-tree check read 43.3 ps over every register and macro
clock pin against 30 ps. Grouped by unit, the latest registers were the
scheduler's (up to 248 ps) and the earliest a waiting-table macro (204.8 ps):

.. code-block:: text

   unit                 sinks   mean    min    max  (ps)
   u_waitq (macros)        16  221.9  204.8  242.8
   g_bank[1] (macros)       8  242.1  237.1  247.5
   u_sched groups        2208  230.9  208.6  248.1

The registers of one scheduler group sat anywhere in the west half of the die
(x from 0 to 76 um, y from 22 to 207 um), while their gate stood near the
middle. The tree behind the gate was a buffer beside it and leaf buffers out at
the registers, so a far register came over 40 um of wire after the gate. The
macros were hung on leaf nets by their estimated latency, choosing among the
nearest twelve nets and two strong buffer sizes, and came out up to 21 ps from
the centre after routing.

The fix copies every clock gate whose registers spread wider than 50 um, one
copy a 50 um tile, each placed at the centre of its tile's registers and
clocking them, before the tree is built (``CTS_GATE_SPAN``). The macro buffer
may now also be one of two weak sizes, which add delay where the nearest nets
come early. Trials on the placed database of run 003:

.. list-table::
   :header-rows: 1

   * - Trial
     - Gate copies
     - Skew before routing (ps)
     - Skew after the ECO (ps)
     - Insertion (ps)
     - Setup, hold after the ECO (ps)
   * - run 002
     - none
     - 30.5
     - 43.3
     - 267.5
     - +36, +10
   * - E, one axis, 50 um bands
     - 74
     - 29.7
     - 39.3 (after detailed routing)
     - 246.8
     - not run
   * - E, 50 um tiles, four macro buffers
     - 155
     - 26.9
     - 33.2
     - 280.2
     - +12, +8
   * - F, 35 um tiles
     - 197
     - 25.3
     - stopped
     - not run
     - not run

Trial E left four router violations over a bank macro after detailed routing,
and the ECO stage's second routing cleared them in five minutes. Trial F left
six, and the ECO's routing still had eight after fifteen minutes, so we stopped
it. The 50 um tiles went into the flow as run 004.

Run 004 (commit ``651e2d8``) reached GDS with the same figures as trial E,
since the flow repeats at a fixed thread count. Its sign-off run failed
``parasitics``, ``power`` and ``ir`` on the copies themselves::

    fail SS: 313 of 85842 loaded nets have no or partial parasitics (unrouted or open?):
        clknet_leaf_102_clk, clknet_leaf_103_clk, ...
    error run: the parasitics do not fit the layout (net u_sched.g_group\[27\].u_gate.u_icg_tile1_1 not found)

The copies had been named from the gate's name without its escapes, so the
DEF held ``u_sched.g_group[7].u_gate.u_icg_tile1_1`` where every other name
reads ``g_bank\[0\]...``. A bare bracket is a bus bit in DEF and SPEF, so the
extraction could not join those pins to their nets. The copies now keep the
escaped name. The equivalence proof of run 004's ECO netlist also ended without
an answer (exit 2 after 14 minutes, 1,985 registers without a partner), where
the netlist before the copies had been proved in 15 s. Run 005 is the flow
with the names fixed.

Run 005 (commit ``efc145c``) gave ``SIGNOFF OPEN`` with only the listed
``ir`` and ``goals`` open: setup +0.011 ns, hold +0.010 ns, parasitics whole,
and sign-off read 34.8 ps of ``clk`` skew. Our equivalence proof of its ECO
netlist still gave no answer, in every job that we tried:

.. list-table::
   :header-rows: 1

   * - Job
     - Result
   * - free registers (the CI job)
     - exit 2 after about 14 minutes, 1,985 registers without a partner
   * - free registers, clock gates read as enables
     - stopped after 10 minutes without an answer
   * - registers paired, copied gates allowed
     - exit 2, 26,653 registers without a partner (the names differ)
   * - free registers, both resets named and held four cycles
     - exit 2 after 30 minutes

Trial G took the flow of run 005 with no gate copies, keeping the weak macro
buffers. Its routed skew was 34.5 ps against 33.2 ps with the copies, setup
+11 ps and hold +7 ps after the ECO, with no router violation left by detailed
routing, and the equivalence proof of its ECO netlist passed in 25 s. CI must
prove the flow's last netlist, so the copies came out again and run 006 is the
flow of trial G. The skew stays open, and the copies are the next step once
the equivalence job can follow them.


Run 006 (commit ``1b18ee1``) repeated trial G at eight threads: setup +11 ps,
hold +7 ps, no router violation, our skew check 34.5 ps and insertion
251.5 ps, SLVT 6.0%, the flow gate passed in both modes and the equivalence
proof of its ECO netlist passed. No whole sign-off run was made on it, so its
sign-off figures are those of run 005, which differs only by the gate copies.

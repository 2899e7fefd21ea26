Runs 012 to 014: spare cells, and release 1.2
=============================================

Release 1.2 adds spare cells to the base layers, so that a late functional
change can be made in metal only. This record follows the trials that placed
them and closed the route around them, the scheduler trial behind the
rewritten floorplan section of the plan, and the runs on clean checkouts.
Trials ran at eight threads in the development worktree.

Spare cells
-----------

The plan gives the mix and the grid. Sixty groups of 26 cells (186 um\ :sup:`2`
in all) are placed and fixed before global placement. With them the logic
outside the bank regions averages about 65.4% of its free area, where the bank
regions, whose length was snapped to 2.16 um, stood at 63.3%. We snapped the
bank regions to 0.54 um at a bank density of 0.67, and gave the grant output
and the waiting table's logic one site of padding on their right while they
are placed. The densities after placement then came out as follows (release 1.1
in brackets, from run 010):

.. code-block:: text

   PASS region_density: limit 65%: bank_0 64.2%, bank_1 64.2%, bank_2 64.1%, bank_3 63.6%,
        payload_in 41.8%, payload_out 46.0%, middle_west 63.7%, middle_east 64.2% (64.7%)

A placement density of 0.55 gave 67.0% in the east half of the middle band,
the spares placed after the first global placement 65.6%, and padding on the
grant output and the scheduler 65.0% in the west half, so none of those went
in.

Routing at the pin walls
------------------------

With the spare flops on the clock tree (trial R), detailed routing left 17
violations and the ECO stage's three routing rounds 17, 19 and 19. Every one
lay on the pin wall of an inner macro column (x = 60.54 and 77.29 um), at a
write-data pin beside one of the macro's own M4 supply bars:

.. code-block:: text

   6 at ( 77.28 183.96 ) - ( 77.30 184.03 ): more nets than tracks
   4 at ( 77.28 54.18 ) - ( 77.30 54.52 ): more nets than tracks
   3 at ( 60.53 183.80 ) - ( 60.55 183.83 ): more nets than tracks

Keeping the groups 3 um further from the pin-wall strips (trial S) left 22
after detailed routing and 14 after the ECO, and tying the spare flops' clocks
low (trial T) left 13 and 19, at the same walls. So the spares were not the
cause. The payload bus takes nearly every M5 track over the two central macro
columns up to their pin walls, and each pin of a wall reaches M5 through a via
at the edge. Trial U kept 60% of M5 back from the global route in a 2 um strip
along every pin wall (``PIN_WALL_M5_STRIP``, ``PIN_WALL_M5_ADJUSTMENT``).
Detailed routing still left 13, and the ECO's second round, which routes the
nets in the violations afresh from new guides, closed them all. Trial U ended
the flow at setup +29.3 ps and hold +6.2 ps, and sign-off's timing, routing,
structure and equivalence checks passed on it (setup +34.6 ps, hold +5.4 ps).
We kept the clearance and the tied clocks: the first keeps the groups out of
the most crowded channel, and the second keeps unused flops off the tree.

Macro clocks after routing
--------------------------

Trial U measured 29.0 ps of skew on ``clk`` (limit 30, release 1.1 25.9 ps).
The flops lay between 221.7 and 245.4 ps, and the macros between 216.4 and
234.5 ps. The macros are hung on the tree by estimate, about 4 ps past the
flops' centre, and the ECO stage's tree repair then delayed the early flops by
about 11 ps, where release 1.1's moved them less. The ECO stage now measures
the routed flops' window and moves each macro that lies more than 6 ps off its
centre to the nearby net of the ungated tree whose routed latency brings it
closest.

A first version (trial V) moved the buffers of 12 macros to other tree nets
by a prediction from the routed latencies, and made the skew worse, 34.0 ps:
a waiting-table macro whose new net lay 30 um away came out 22 ps early
instead of 3 ps late. The stage now tries threshold flavours first. A
buffer's and a gate's flavours keep their footprint, pins and wires, so their
effect is measured as it is, without routing. Only a macro still off after
that is moved, to a net within 30 um, and it goes back if the routed result is
worse. On the layout of trial U the flavours alone brought all 17 early macros
to within 2.9 ps of the centre, and no buffer moved:

.. code-block:: text

   eco: flop latencies from 221.8 to 245.3 ps
   eco: clkbuf_macro_g_bank_3__u_bank_g_way_2__u_ram_u_macro and its gates in R and SL, 0.6 ps off the centre, 17.0 before
   eco: clkbuf_macro_u_waitq_g_ram_7__u_ram_u_macro and its gates in R and L, 0.9 ps off the centre, 16.9 before
   PASS skew: 23.7 ps (limit 30), u_sched.g_group[12].ready_bits_q[1]/CLK at 221.7 to u_sched.g_group[28].last_q[3]/CLK at 245.4

This is trial W, which went into the flow.

The scheduler in the middle band
--------------------------------

Trial Q fenced the scheduler into the middle band, as the plan's floorplan
had it, on the placement of release 1.1. Placement ended at -84.5 ps (TNS
-1,352 ps, against +42.2 ps without the fence). The failing paths ran inside
the scheduler (43 endpoints, -84.5 ps), from the request ports into the
ingress (-72.2 ps) and from the waiting table into the scheduler (-53.5 ps).
The waiting table's logic and the crossbar were pushed out of the band into
the north and south strips, the band held only 46% around the scheduler, and
two scan chains broke. The band's free area holds about 3,290 um\ :sup:`2` of
cells at 65%, and the units that the plan put there need 5,764 um\ :sup:`2`.
The plan's floorplan section now puts the scheduler in the north half.

Run 012
-------

Run 012 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``ba46e39`` with an empty build folder, at eight threads, in 48 minutes. The
checkout stood beside the locked limits, so ``lock`` was judged. Its layout
is that of trial W. The sign-off command passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        33 of 33 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS tufa_crt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed but the view check, which failed on its own input:

.. code-block:: text

   FAIL config: no func mode or no VDD and VSS feed points in signoff/tufa_crt.toml
   make signoff: FAIL

The modes and supply feed points had moved to the included
``signoff/tufa_crt.common.toml``, and the check read the main file alone. It
now reads the included files too, and fails when one is missing (seen with a
configuration that includes a missing file). On run 012's build it passed:

.. code-block:: text

   PASS config: modes func shift, 295 VDD and 290 VSS feed points, 145 unread inputs and constant outputs
   PASS liberty slow setup: least margin 32.2 ps at ret_data[10] (budget 417 ps)
   views check: PASS

So run 012 did not pass ``make signoff``, and run 013 repeats it on the
commit with the fixed check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 010)
     - Run 012
   * - Setup and hold at sign-off (ps)
     - +10, +13
     - +35.3, +5.4
   * - Clock skew on ``clk``, our check (ps)
     - 25.9
     - 23.7
   * - Latest late arrival of ``clk`` (ps)
     - 257.5
     - 263.9
   * - Least setup margin of the SS model at the ports (ps)
     - +6.5
     - +32.2
   * - Densest region after placement
     - middle_east 64.7%
     - bank_0, bank_1, middle_east 64.2%
   * - Cell area (um\ :sup:`2`)
     - 12,861
     - 13,140
   * - Static drop, VDD and VSS
     - 1.24%, 1.23%
     - 0.99%, 1.06%
   * - Power on the workload (mW)
     - 102.6
     - 102.7
   * - Largest distance to a spare of each kind (um)
     - no spares
     - 26.5 (flops) to 29.1 (TIELO, XOR2)

Hold at sign-off is thinner than in release 1.1: +5.4 ps at the fast corner on
a scan path inside the ingress (``entry_q[1][32]`` to ``entry_q[1][36]/SI``).
The routed ECO repairs hold only below 5 ps, and this layout ended the flow at
+6.2 ps, so no round ran. It is not a cost of the spares, which are off the
clock tree and drive nothing. A hold margin of 13 ps in the ECO stage would
need a repair round on the routed database, which we did not run for this
release.

The all-modules draw of the mutant run left one escape: the waiting table's
fault injection compared against macro 5 in place of 7
(``rtl/tufa_waitq.sv:165``). The testbench flips a corrected bit in one
macro only, so it did not see it. The test that flips it in every macro is
part of the waited change's testbench patch, and it kills that mutant there.

Run 013
-------

Run 013 is the same on a clean checkout of ``f7e6a43``, which adds the fixed
view check, with an empty build folder, in 43 minutes. Its layout and its
sign-off figures equal run 012's, and every own check passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        33 of 33 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS tufa_crt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS skew: 23.7 ps (limit 30)
   PASS liberty slow setup: least margin 32.2 ps at ret_data[10] (budget 417 ps)
   PASS spare_reach: every placed cell within 30 um of a spare of each kind, 90326 cells
   make signoff: PASS

It wrote ``runs/signoff.csv``, and the latency table and the farthest-bank
excerpt were written from the same checkout at ``f7e6a43`` with no uncommitted
changes (``RUN=013``).

Run 015
-------

Run 015 is the release run, ``signoff run --release``, on the build of run 013
from its checkout moved to ``8622b3e``, the commit that records run 013. The
commits between ``f7e6a43`` and it change records and documents only, so the
build is the one that those files describe. ``record`` held the layout to the
figures that run 013 had written:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  record       35 of 35 items passed
   SIGNOFF PASS tufa_crt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults


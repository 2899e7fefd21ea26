Runs 016 to 019: the second spare base, and release 1.3
========================================================

Run 014 showed that release 1.2's spares could not carry the waited change:
its FIFO read mux took five weak gates in groups 20 um apart and missed setup
by 183.5 ps. As the issue asks, that is a finding about the base, so release
1.2.1 lays new base layers with a stronger spare mix, and release 1.3 makes
the waited change on them in metal only. This record follows the trials
behind release 1.2.1 and the runs on clean checkouts. Trials ran at eight
threads in folders of their own.

The spare mix
-------------

A 14-entry read mux needs 7 OAI22 and a tree of 5 NOR2 and 2 NAND2, and the
next register an AOI22 and a flop. With four OAI22, three NOR2 and two NAND2 in
a group, the mux and the next register fit in two neighbouring groups, with
one 20 um hop between them. Those gates are now x1 (``OAI22x1``, ``NOR2x1``,
``NAND2x1``) in place of xp5 and xp33, since the hop and the mux's inputs are
the longest wires on the path. A group grows from 3.22 to 3.83 um\ :sup:`2`,
37 um\ :sup:`2` over the block. The change script now takes the two groups
for the read mux first, the group nearest the FIFO's next register and its
nearest neighbour, and the storage flops after them.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 10 10 10

   * - Trial
     - Change against the one before
     - Router violations
     - Setup (ps)
     - Hold (ps)
     - Densest region
   * - X
     - the new mix, on release 1.2's flow
     - 17 after detailed routing, 19 after the ECO's rounds, 26 with
       neighbours rerouted
     - +9.5 at global route
     - not reached
     - 65.0%
   * - Y
     - 75% of M5 kept back at the pin walls, neighbours rerouted
     - 20 after detailed routing, 31 after the ECO's rounds
     - +4.2 at global route
     - not reached
     - 65.0%
   * - Z
     - X with the M5 track over the pins blocked
     - 0
     - +16.3
     - +12.9
     - 65.0%
   * - AA
     - cells of a group reordered
     - 0
     - +18.7
     - +5.6
     - 65.4%
   * - AB
     - AA with two sites of padding
     - 0
     - +6.2
     - +12.6
     - 63.6%
   * - AC
     - AA at a placement density of 0.56
     - 0
     - +30.8
     - +6.4
     - 64.7%
   * - AD
     - AC with the routed ECO's hold margin at 12 ps
     - 0
     - +32.0
     - +13.5
     - 64.7%

Setup and hold are the flow's own figures after the routed ECO, unless the
row says otherwise. The densest region is the east half of the middle band in
every trial.

In trial X every violation stood on the pin wall of an inner macro column, at
x = 60.53 or 77.28 um, between two neighbouring write-data pins:

.. code-block:: text

   Short             ( 60.528 183.797 ) M5  g_bank[0].u_bank._05946_  g_bank[0].u_bank._05949_
   Lef58EolKeepOut   ( 60.528 151.379 ) M5  g_bank[0].u_bank._07824_  g_bank[0].u_bank._07826_
   Short             ( 77.280 183.797 ) M5  net5543  net5544

The pins are 24 nm squares at the wall, 144 nm apart, and the only M5 track
over a pin is the one right over the wall. Where two neighbours both climbed
to it, their via pads stood closer than the end-of-line rule allows. The ECO's
rounds reroute the nets in the violations from new guides. We also tried
rerouting the nets whose pins stand within 1 um of a violation, but the router
chose the same access again and the count rose. Keeping more of M5 back (trial Y) made it worse. Trial Z blocks that
track along every pin wall (``flow/grt.tcl``), so the pins leave on M4 and
climb a few tracks out, and detailed routing left no violation. The ECO's
neighbour rounds were not kept.

Trial Z left the cells at the die's west and east edges in the middle band
30.2 to 30.5 um from the nearest buffer and tie, beyond the plan's 30 um,
because the wider group put them at one end of its row. Trial AA puts one
cell of every kind of two or more at each end of a row and the single cells
in the middle, and every cell then has each kind within 30 um. It also put
the east half of the middle band at 65.4%. That half holds the grant FIFO,
the scheduler's south end and the waiting table's logic, and the spares add
about 6 um\ :sup:`2` of its 1,630. Two sites of padding on the grant output and
the waiting table (trial AB) brought it to 63.6% but cost 12 ps of setup, and
a placement density of 0.56 (trial AC) to 64.7%, release 1.1's figure, with
setup 12 ps better.

Hold came out of routing at +6.4 ps in trial AC, and the routed ECO repaired
hold only below 5 ps, so sign-off would have read about +5.5 ps, as in release
1.2, against +13 ps in release 1.1. Trial AD repairs below 12 ps. The ECO
added 1,556 hold buffers (121 um\ :sup:`2`) and routed them with no
violation, and setup did not suffer. Trial AD is release 1.2.1's base.

Sign-off's slack and electrical checks passed on trials Z, AC and AD, with and
without the waited change (``signoff run --only slack,electrical``, not
recorded runs):

.. code-block:: text

   trial  base setup  base hold   waited setup  waited hold
   Z      not run     not run     +19.8 ps      +12.1 ps
   AC     not run     not run     +37.5 ps       +7.5 ps
   AD     +34.8 ps    +12.6 ps    +34.7 ps      +12.7 ps

Run 016: release 1.2.1
----------------------

Run 016 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``cbedc00`` with an empty build folder, at eight threads, in 30 minutes. It
gave ``SIGNOFF PASS`` with ``lock`` judged, and every one of our own checks
passed. Its flow equalled trial AD.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 013)
     - Release 1.2.1 (run 016)
   * - Setup at sign-off, SS (ps)
     - +35.3
     - +34.8
   * - Hold at sign-off, FF (ps)
     - +5.4
     - +12.6
   * - Clock skew, our check (ps)
     - 23.7
     - 23.8
   * - Port margin of the SS view (ps)
     - 32.2
     - 33.9
   * - Densest region after placement
     - 64.2%
     - 64.7% (east half of the middle band)
   * - Static IR drop, VDD and VSS
     - 0.99%, 1.06%
     - 1.14%, 1.34%
   * - Placed cells (spares)
     - 90,326 (1,560)
     - 91,832 (1,740)
   * - Cell area (um\ :sup:`2`)
     - 13,140
     - 13,206

Release 1.1 had setup +10 ps at sign-off (run 010), skew 25.9 ps, 6.5 ps of
port margin in the SS view and 64.7% in the east half of the middle band, so
no margin of release 1.2.1 is thinner than release 1.1's. The hold buffers
and the larger groups cost the drop 0.2 to 0.3 points.

Run 017: the waited change, release 1.3
---------------------------------------

Run 017 is ``make eco-signoff SIGNOFF_ARGS=--record`` on a second clean
checkout of ``cbedc00`` with an empty build folder, at eight threads, in 31
minutes. It rebuilt release 1.2.1's layout, equal to run 016's, made the
change on it and gave ``SIGNOFF PASS`` for ``tufa_crt_waited``, with every
own check passing, the hand-off views rebuilt and checked among them. The
frozen check held the change to the metal layers:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 124
   note: clock_tree: frozen.except allows 16 changes

The metal stage routed 111 nets again, with no router violation, and the
router moved 13 more. The 16 clock-tree changes are the 16 spare flops that
joined leaves. Equivalence with the resynthesized RTL, the bench on the
changed RTL and both netlists, coverage and the mutants (all 30 of the
all-modules draw, 17 of 20 in the control draw) passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 016)
     - After (run 017)
   * - Setup at sign-off, SS (ps)
     - +34.8
     - +34.7
   * - Hold at sign-off, FF (ps)
     - +12.6
     - +12.7
   * - Clock skew, our check (ps)
     - 23.8
     - 23.5
   * - Power, TT (mW)
     - 101.58
     - 101.60

The change took 50 spares from five groups east of the middle band's centre:

.. code-block:: text

   spare_r03_c05 16 used  read mux far half (4 OAI22, 3 NOR2, NAND2), entries 3 to 6
   spare_r04_c05 18 used  read mux near half (3 OAI22, 3 NOR2, NAND2), next register,
                          entries 0 to 2, the flag's BUFx4, output mux AO22 and INV
   spare_r05_c05  8 used  entries 7 to 9 and 13
   spare_r04_c04  6 used  entries 10 to 12
   spare_r06_c05  2 used  output register and its source select

An entry is a flop and its AOI22 hold mux.

``metal/spares.txt`` lists what is left. In short:

.. code-block:: text

   area          used   free
   north_west       0    300
   north_east       1    299
   middle_west      0    243
   middle_east     45    198
   south_west       0    267
   south_east       4    263

Ties are not counted. Groups r03 and r06 stand on the middle band's edges,
so their flop rows and gate rows count to different areas.

Release runs
------------

``signoff run --release`` ran on run 016's build (run 018) and on run 017's
build (run 019) after their records landed at ``abb96e3``, and each gave
``SIGNOFF PASS`` with ``record`` judged:

.. code-block:: text

   SIGNOFF PASS tufa_crt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tufa_crt_waited: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first attempt at run 018 was stopped by mistake, together with a run of
the waited configuration that had started on a tree with uncommitted
changes. Both were started again from clean trees, and these are their
results.

Not run: sign-off's mutant run with the limits run's refill case, which
landed after runs 016 and 017.


Runs
====

One row a run of the flow. Slack and area are the flow's own figures at the
slow corner (hold at the worse of both corners) on the last stage named; the
sign-off column gives the verdict of ``signoff run`` where it ran on that
layout. Overflow is counted against the routing tracks, not against the
adjusted capacity that global routing keeps back for pin access. DRC is the
router's count after the last stage, and in brackets the count that sign-off's
deck judged.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 10 8 8 9 10 11 14

   * - Run
     - Commit, settings
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um\ :sup:`2`)
     - Sign-off
   * - 001
     - before the first integration commit, 8 banks
     - placement
     - +19
     - 0
     - not run
     - not run
     - not run
     - 13,996 (synthesis)
     - not run
   * - 001
     - the same, 4 banks
     - placement
     - +36
     - 0
     - not run
     - not run
     - not run
     - 9,513 (synthesis)
     - not run
   * - 002
     - ``cc58565``
     - GDS
     - +36
     - 0
     - +10
     - 0
     - 0 (0)
     - 12,440
     - FAIL: electrical, ir, goals
   * - 003
     - ``ef4672b``
     - GDS
     - +12
     - 0
     - +10
     - 0
     - 0 (0)
     - 12,525
     - FAIL: ir, goals
   * - E
     - ``651e2d8`` settings, 4 threads
     - ECO and fill
     - +12
     - 0
     - +8
     - 0
     - 4, 0 after the ECO
     - 12,596
     - not run
   * - F
     - E with 35 um tiles
     - detailed route
     - not run
     - not run
     - not run
     - 0
     - 6, stopped in the ECO
     - not run
     - not run
   * - 004
     - ``651e2d8``
     - GDS
     - +12
     - 0
     - +8
     - 0
     - 0 (0)
     - 12,459
     - FAIL: parasitics, power, ir, goals
   * - 005
     - ``efc145c``
     - GDS
     - +12
     - 0
     - +8
     - 0
     - 0 (0)
     - 12,459
     - OPEN: ir, goals
   * - G
     - ``efc145c``, no gate copies, 4 threads
     - ECO
     - +11
     - 0
     - +7
     - 0
     - 0
     - 12,627
     - not run
   * - 006
     - ``1b18ee1``
     - GDS
     - +11
     - 0
     - +7
     - 0
     - 0 (0)
     - 12,627
     - not run (the session's time ran out)
   * - 007
     - ``3c2a865`` (the layout of run 006, lock with the outline goals)
     - GDS
     - +12
     - 0
     - +8
     - 0
     - 0 (0)
     - 12,490
     - OPEN: ir, goals
   * - H
     - ``b363fb9``, trials of the tree builder's limits on one placement
     - clock trees
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 008
     - ``3089c1e`` (wake walk, register-file gates, fixed outline)
     - GDS
     - +39
     - 0
     - +6
     - 0
     - 0 (0)
     - 12,895
     - FAIL: goals (a stale open item), record; OPEN: ir
   * - I
     - ``5f4fb4a``, grid trials on a 139.32 x 209.52 um die, 4 threads
     - GDS
     - +7
     - 0
     - +9
     - 0
     - 0
     - not run
     - ``--only ir``: 6.48 % (old grid), 1.89 % (new grid)
   * - J
     - ``9972ab7`` with the new grid
     - GDS
     - +7 (ECO trial)
     - 0
     - +12
     - 0
     - 0
     - not run
     - not run
   * - 009
     - ``02fd61b``, clean checkout, release 1.0
     - GDS
     - +7
     - 0
     - +12
     - 0
     - 0 (0)
     - 13,152
     - PASS (lock checked apart)
   * - 010
     - ``500c283``, clean checkout, release 1.1
     - GDS
     - +7
     - 0
     - +14
     - 0
     - 0 (0)
     - 12,861
     - PASS (lock checked apart)
   * - 011
     - ``af8ac2d``, the build of run 010, release run
     - GDS (run 010's)
     - +7
     - 0
     - +14
     - 0
     - 0 (0)
     - 12,861
     - PASS (``--release``)
   * - 012
     - ``ba46e39``, clean checkout
     - GDS
     - +31
     - 0
     - +6
     - 0
     - 0 (0)
     - 13,140
     - PASS (view check failed)
   * - 013
     - ``f7e6a43``, clean checkout, release 1.2
     - GDS
     - +31
     - 0
     - +6
     - 0
     - 0 (0)
     - 13,140
     - PASS
   * - 015
     - ``8622b3e``, the build of run 013, release run
     - GDS (run 013's)
     - +31
     - 0
     - +6
     - 0
     - 0 (0)
     - 13,140
     - PASS (``--release``)
   * - 014
     - ``263565b``, clean checkout, the waited change
     - GDS (metal only)
     - -184 (sign-off)
     - not read
     - +5 (sign-off)
     - 0
     - 0 (0)
     - 13,140
     - FAIL: slack, electrical
   * - 016
     - ``cbedc00``, clean checkout, release 1.2.1
     - GDS
     - +32
     - 0
     - +13
     - 0
     - 0 (0)
     - 13,206
     - PASS
   * - 017
     - ``cbedc00``, clean checkout, the waited change, release 1.3
     - GDS (metal only)
     - +35 (sign-off)
     - 0
     - +13 (sign-off)
     - 0
     - 0 (0)
     - 13,206
     - PASS
   * - 018
     - ``abb96e3``, the build of run 016, release run
     - GDS (run 016's)
     - +32
     - 0
     - +13
     - 0
     - 0 (0)
     - 13,206
     - PASS (``--release``)
   * - 019
     - ``abb96e3``, the build of run 017, release run
     - GDS (run 017's)
     - +35 (sign-off)
     - 0
     - +13 (sign-off)
     - 0
     - 0 (0)
     - 13,206
     - PASS (``--release``)
   * - 020
     - ``97cbee2``, ``tufa_crt8``, trial synthesis
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 14,621 (synthesis)
     - not run
   * - 021
     - ``fad3207``, ``tufa_crt8``
     - GDS
     - +15 (sign-off)
     - 0
     - +11 (sign-off)
     - 0
     - 0 (0)
     - 18,875
     - FAIL: record only (no row yet)
   * - 022
     - ``984b1ce``, ``tufa_crt8``, clean checkout
     - GDS
     - +39 (sign-off)
     - 0
     - +13 (sign-off)
     - 0
     - 0 (0)
     - 19,331
     - PASS (recorded); own clock tree check FAIL
   * - 023
     - ``e1e38a6``, ``make release-1.3``, clean checkout
     - sign-off (stopped)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - none: the disk filled up
   * - 024
     - ``35026f4``, ``tufa_crt`` from this tree, clean checkout
     - sign-off (stopped)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - none: the disk filled up
   * - 025
     - ``7f5d943``, ``tufa_crt`` from this tree, clean checkout
     - GDS
     - +16 (sign-off)
     - 0
     - +12 (sign-off)
     - 0
     - 0 (0)
     - 12,976
     - PASS (recorded); every own check PASS
   * - 026
     - ``21ad870``, ``tufa_crt8``, clean checkout
     - GDS
     - +20 (sign-off)
     - 0
     - +15 (sign-off)
     - 0
     - 0 (0)
     - 19,372
     - PASS (recorded); every own check PASS
   * - 027
     - ``21ad870``, ``make release-1.3``, clean checkout
     - GDS (metal change)
     - +35 (sign-off)
     - 0
     - +13 (sign-off)
     - 0
     - 0 (0)
     - 13,206
     - FAIL: record (the fairness figure); every own check PASS. Recorded
       again on the same build: PASS
   * - 028
     - ``074cca0``, the build of run 026, release run
     - GDS (run 026's)
     - +20 (sign-off)
     - 0
     - +15 (sign-off)
     - 0
     - 0 (0)
     - 19,372
     - PASS (``--release``)
   * - 029
     - ``074cca0``, the build of run 027, release run
     - GDS (run 027's)
     - +35 (sign-off)
     - 0
     - +13 (sign-off)
     - 0
     - 0 (0)
     - 13,206
     - PASS (``--release``)
   * - 030
     - ``074cca0``, ``tufa_crt``, clean checkout, release run
     - GDS (equal to run 025's)
     - +16 (sign-off)
     - 0
     - +12 (sign-off)
     - 0
     - 0 (0)
     - 12,976
     - PASS (``--release``)
   * - 031
     - ``106f9d5``, ``tufa_crt8``, trial synthesis of the recovered RTL
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 14,324 (synthesis, flops at scan size)
     - not run
   * - 032
     - ``c5ae499``, ``tufa_crt8``, clean checkout
     - GDS
     - +8 (sign-off)
     - 0
     - +6 (sign-off)
     - 0
     - 0 (0)
     - 16,393
     - PASS (recorded); every own check PASS
   * - 033
     - ``c5ae499``, ``tufa_crt``, clean checkout
     - GDS
     - +9 (sign-off)
     - 0
     - +8 (sign-off)
     - 0
     - 0 (0)
     - 12,081
     - PASS (recorded); own checks FAIL: clock tree (37.0 ps), views (-3.4 ps)
   * - 034
     - ``c8737fa``, ``tufa_crt``, clean checkout
     - GDS
     - +18 (sign-off)
     - 0
     - +10 (sign-off)
     - 0
     - 0 (0)
     - 12,058
     - PASS (recorded); every own check PASS
   * - 035
     - ``c8737fa``, ``tufa_crt8``, clean checkout
     - GDS (equal to run 032's)
     - +8 (sign-off)
     - 0
     - +6 (sign-off)
     - 0
     - 0 (0)
     - 16,393
     - PASS (recorded); every own check PASS
   * - 036
     - ``0ec8d0c``, ``tufa_crt8``, clean checkout, ``--release``
     - GDS
     - +8 (sign-off)
     - 0
     - +6 (sign-off)
     - 0
     - 0 (0)
     - 16,393
     - PASS (release, ``record`` 36 of 36); figures equal run 035's
   * - 037
     - ``0ec8d0c``, ``tufa_crt``, clean checkout, ``--release``
     - GDS
     - +18 (sign-off)
     - 0
     - +10 (sign-off)
     - 0
     - 0 (0)
     - 12,058
     - PASS (release, ``record`` 35 of 35); figures equal run 034's
   * - 038
     - ``a7854f9``, ``tufa_crt8``, clean checkout
     - GDS
     - +12 (sign-off)
     - 0
     - +5 (sign-off)
     - 0
     - 0 (0)
     - 16,906
     - PASS (recorded); every own check PASS
   * - 039
     - ``a7854f9``, ``tufa_crt``, clean checkout
     - GDS
     - +26 (sign-off)
     - 0
     - +7 (sign-off)
     - 0
     - 0 (0)
     - 12,278
     - PASS (recorded); every own check PASS
   * - 040
     - ``43cfde6``, ``tufa_crt8``, clean checkout, ``--release``
     - GDS (equal to run 038's)
     - +12 (sign-off)
     - 0
     - +5 (sign-off)
     - 0
     - 0 (0)
     - 16,906
     - PASS (release, ``record`` 36 of 36); figures equal run 038's
   * - 041
     - ``43cfde6``, ``tufa_crt``, clean checkout, ``--release``
     - GDS (equal to run 039's)
     - +26 (sign-off)
     - 0
     - +7 (sign-off)
     - 0
     - 0 (0)
     - 12,278
     - PASS (release, ``record`` 35 of 35); figures equal run 039's

Records
-------

* ``001-trial-synthesis.rst``: the trial synthesis at 8 and 4 banks and the
  bank count.
* ``002-first-routed-signoff.rst``: the first routed layout and whole
  sign-off, the scan enable's slew, the IR drop and the skew.
* ``003-clock-gate-copies.rst``: the slew fix checked, the clock gates copied
  by location for skew, and why the copies came out again.
* ``004-wake-walk-and-gated-register-files.rst``: the whole sign-off of the
  landed layout, the list walk, the register files' clock gates and the
  tree builder's limits.
* ``005-release-1.0.rst``: the new grid, the routed ECO's repair rounds, and
  the release run with its open items.
* ``006-clock-tree-fences-and-release-1.1.rst``: what held the skew, the
  fences removed before the tree, the tree repairs before and after routing,
  the middle band's density, and the release run.
* ``007-spares-and-release-1.2.rst``: the spare cells, the routing at the
  central pin walls, the macro clocks after routing, the scheduler trial, and
  runs 012 and 013, and the release run 015.
* ``008-waited-metal-change-and-release-1.3.rst``: the waited bit made in
  spare cells on release 1.2's layout, and why run 014 missed timing.
* ``009-second-spare-base-and-release-1.3.rst``: the stronger spare mix, the
  blocked M5 track at the pin walls, the placement density and hold margin of
  release 1.2.1 (run 016), the waited change on it (run 017), and the release
  runs 018 and 019.
* ``010-wake-order-in-the-models.rst``: the protocol models in the bank's
  order of the wake checks, both orders' runs and the broken variant.
* ``011-eight-bank-testbench.rst``: the eight-bank bench, the waited bit
  after a free order, a request that passes an earlier return, and the
  mutants answered by new error and fairness cases.
* ``012-return-order.rst``: a request held while an older return waits second
  in the return buffer, the return order cases in the hazards run, and the
  cost in synthesis.
* ``013-control-mutants.rst``: sign-off's mutant runs on this tree, the
  round-robin case that catches the scheduler's last-group mutant, and the
  unanswered equivalence proofs of a bank's history reset.
* ``014-eight-bank-derivative.rst``: the derivative's outline from its trial
  synthesis (run 020), the scheduler's place, the farthest bank at placement
  and after routing, its first layout and sign-off (run 021), and the clean-checkout release
  candidate (run 022).
* ``015-clock-gate-copies-at-eight-banks.rst``: the derivative's clock tree,
  the clock gates copied by place (trials AF to AI), and the sign-off of
  ``tufa_crt`` from this tree (run 025).
* ``016-area-and-power-by-unit.rst``: where the cell area and the power of
  runs 025 and 026 go, by unit and bank stage (``flow/unit_report.py``).
* ``017-area-and-power-recovery.rst``: release 2.1, the recovered bank
  pipeline, the derivative's new outline (run 031), trials AJ to AM and the
  sign-off of both levels from one commit (runs 032 to 035).
* ``018-scan-bypass.rst``: the scan bypass of the register files under
  ``test_mode`` (trials AP to AS), the scan check with unknown read data and
  its decoder faults, on release 2.1's netlist too, and the testbench cases of
  the injection boundary and the 4-bank control survivor 110.
* ``019-slot-allocator-search.rst``: the slot allocator's empty search behind
  ``WAITQ_FULL`` with free slots, its fix and timing (trial AT), the sign-off
  of both levels from one commit (runs 038 and 039) with their worst paths,
  the release runs 040 and 041,
  the link decoder's fault on these layouts and the scan check's targeted
  words, and the hold and retry bounds of the interface specification.
* ``latency_table.rst`` and ``farthest_bank.rst``: the per-bank latency table
  and the farthest-bank timing excerpt of the release run, written by
  ``make runs/latency_table.rst RUN=...`` and ``make runs/farthest_bank.rst
  RUN=...`` with the run's number. Each names its run and the commit that
  built what it records, and is refused in a tree with uncommitted changes.
  ``LAYOUT_TREE`` names another clean tree whose build folder holds the
  layout.

Trials (letters) ran in folders of their own on the thread count given, and
sign-off did not run on them unless their record says so.

``signoff.csv`` is the record that ``signoff run --record`` writes, of the last
whole run.

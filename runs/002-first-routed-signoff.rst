Run 002: first routed layout and whole sign-off
===============================================

The flow ran from synthesis to GDS on the scripts of commit ``cc58565``, in
about nine minutes on eight threads, and ``signoff run`` then ran whole on the
final layout in both modes (32 minutes at ``-j 6``). It was the first run of the
sign-off command on a routed layout of this design.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - worst setup slack, slow corner (ns)
     - +0.036
     - +0.047
   * - worst hold slack (ns)
     - +0.010
     - +0.011
   * - total negative slack (ns)
     - 0
     - 0
   * - global-route overflow
     - 0 (63 gcell edges over the adjusted capacity, none over the tracks)
     -
   * - router violations
     - 0
     - 0
   * - DRC markers judged
     -
     - 0 (36,028 in 14 rules that stock blocks also break, not judged)
   * - cell area, macro area (um\ :sup:`2`)
     - 12,440 and 6,742
     - 67.6% of the core
   * - clock skew, clk (ps)
     - 43.3 (own check)
     - 40.8

Sign-off gave ``SIGNOFF FAIL`` with three checks failed.

``electrical`` found 67 pins over the 0.32 ns slew limit at SS, the worst at
0.63 ns::

    fail slew/func/SS: 67 pins over; worst g_bank[3].u_bank._09886_/A 0.6271 ns (at most 0.32),
        u_slot_alloc.g_group[2].free_bits_q[10]$_SDFF_PP1_/SE 0.6218 ns (at most 0.32)

Every one of them lies on the scan enable tree. The functional SDC holds
``scan_en`` at 0, so the flow's timer propagated no slew on that tree, its own
report showed no violation, and repair left the tree as the hold repair had
grown it. We now lift the case analysis for ``repair_design`` in placement,
clock-tree and global-route repair, and for the stage reports. Run 003 checks
the fix.

``ir`` read 11.18% on VDD and 9.40% on VSS against 3%::

    fail drop/VDD: 11.183 % (at most 3), 70.5 mV at g_bank[2].u_bank.g_way[2].u_ram.u_macro (133.6, 184.224)

The sign-off run put 227.8 mW on the grid, of which the 24 register files took
194.4 mW. The limits add their 1.5 mW a macro to the power that the register
file's Liberty view states (1.345 pJ for each edge of ``rclk`` and ``wclk``,
about 6.6 mW a macro at 1.2 GHz with both clocks running), while the
requirements assume 1.5 mW a macro in all. The standard cells took 33.4 mW.
With 1.5 mW a macro the grid would carry about 69 mW, and a linear scaling of
the measured drop gives about 3.4%. That scaling is an estimate, not a run, and
it still misses 3%, so the grid itself is open as well. The worst VDD point is
a register file at the east edge, 18 um east of the last VDD strap on M9.

``goals`` failed on ``bench_recovery_ops_per_kcycle`` at 112 against 1000, the
open review finding on recovery after a credit pause.

Everything else passed, among them ``drc`` (after the via-cut pitches above M6
were spread and the M9 straps narrowed to 0.6 um), ``lvs``, ``routing``,
``gatesim``, ``equiv``, ``crossings``, ``slack``, ``mutants`` (93.3% of all
mutants and 85.0% of the control mutants killed) and ``coverage`` (98.4% of
lines, 98.5% of branches).

The own clock-tree check measured 43.3 ps of skew against 30 ps. The
scheduler's 32 gated groups each reach over half the die, and the routed clocks
of the register files landed up to 21 ps from the centre of the flop latencies.
Trial trees with clock-gate cloning allowed gave 30.5 ps before routing, the
same as without, and with ``-max_skew 46`` as well 38.4 ps, so neither helps. The skew stays open.

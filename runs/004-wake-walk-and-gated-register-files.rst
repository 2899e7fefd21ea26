Runs 007 and 008: the list walk, gated register files and the clock tree
=========================================================================

Run 007 took the landed flow (the layout of run 006) through a whole
``signoff run`` with the lock that now holds the outline of RTL freeze. It gave
``SIGNOFF OPEN`` with two checks open, as run 005 had:

.. code-block:: text

   FAIL  drop/VDD  11.272 % (at most 3), 71 mV at g_bank[2].u_bank.g_way[2].u_ram.u_macro (133.6, 184.224)
   FAIL  drop/VSS  9.4251 % (at most 3), 59.4 mV at u_waitq.g_ram[5].u_ram.u_macro (93.424, 103.44)
   goals: bench_recovery_ops_per_kcycle 112 (at least 1000)

and our clock-tree check read 34.5 ps of skew against 30. Of the 228.7 mW on the
grid, 194.4 mW were the register files' own clock power, drawn at every edge.

Changes
-------

* The waiting table walks a list ahead of its wakes, a wake acts only at the
  head, and a wake goes ahead of a request to its own bank (plan, Walking a
  list). The review of the change found that a busy context needs three bank
  passes in two cycles without the lane rule, which the lane rule closes.
* Each register file's read and write clock has its own gate. The clock tree
  stage hangs the two gates beside the macro on the register tree.
* The claim lookup crowded the scheduler at global route (925 gcell edges over
  their adjusted capacity against 81 in run 006, and -53 ps on the walk's
  check). Each scheduler group now looks up its own bit, and the walk's
  next-field check moved before the read data register: 351 edges, +30 ps.
* The floorplan takes the frozen outline from its settings. The wake path had
  grown the netlist, and the derived die had become 139.536 x 209.520 um.

Run 008
-------

Run 008 took commit ``3089c1e`` to GDS (0 router violations, setup +39.2 ps and
hold +6.4 ps at the ECO stage, proved equivalent) and through ``make signoff``.
Every check passed but these:

.. code-block:: text

   FAIL  goals    pending/bench_recovery_ops_per_kcycle nothing fails under the pending row: remove the row
   FAIL  record   bench_recovery_ops_per_kcycle 1000, recorded as 112; power_mw 102.34, recorded as 228.74; ...
   FAIL  drop/VDD 5.0475 % (at most 3), 31.8 mV at g_bank[0].u_bank.g_way[0].u_ram.u_macro (4.18, 184.224)
   FAIL  drop/VSS 3.9173 % (at most 3), 24.7 mV at g_bank[3].u_bank.g_way[0].u_ram.u_macro (73.108, 56.64)
   FAIL  skew: 40.3 ps (limit 30), u_gnt_out.storage_q[6][0]/CLK at 207.9 to g_bank[2].u_bank.inject_used_q/CLK at 248.2

``record`` compares with ``signoff.csv`` of run 007, so it fails on every figure
that the change moved; the run was made without ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 008
   * - Recovery after a credit pause (ops per 1,000 cycles)
     - 112
     - 1,000
   * - Power on the grid (mW)
     - 228.7
     - 102.3
   * - Register files (mW)
     - 194.4
     - 68.4
   * - Static drop, VDD and VSS (%)
     - 11.27, 9.43
     - 5.05, 3.92
   * - Setup and hold slack at sign-off (ps)
     - +12, +8
     - +40, +7
   * - Placed cells
     - 83,995
     - 90,073
   * - Clock skew, our check (ps)
     - 34.5
     - 40.3
   * - Mutants killed (control)
     - 93.3% (85.0%)
     - 90.0% (85.0%)

Clock tree trials (H)
---------------------

On the placement of ``b363fb9`` the tree builder was run with other limits and
settings, each from the same placed database on four threads. Its own report of
the tree (placement estimate) did not fall below 29.6 ps:

.. list-table::
   :header-rows: 1

   * - Setting
     - Tree skew (ps)
   * - ``-max_skew`` 15 (the flow's)
     - 31.2
   * - ``-max_skew`` 5, 10 or 28
     - 31.2, 31.2, 41.9
   * - ``-max_skew`` 42
     - 41.9
   * - no skew on purpose, or gate copies allowed
     - 31.2 (unchanged)
   * - sink clusters of 16 within 15 um
     - 29.6 (33.7 on the next placement)

A third attempt resized each leaf driver by the arrival of its registers, a
size weaker where early and stronger where late, over four rounds. The leaves
spread from 31 to 40 ps, since a resized leaf moves its parent's load too, and
the step came out again. What did help was placing the register files' gates
beside their macros and choosing their taps by latency: every macro landed
within 4 ps of the register latencies' centre, against up to 29 ps before.

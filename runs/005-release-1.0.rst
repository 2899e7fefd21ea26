Run 009: the new grid and release 1.0
=====================================

Trials I and J
--------------

The drop map of run 008 put 20.3 mV of the worst macro's 40.8 mV in M6 and V5,
current running along M6 to an M9 strap 14 um away, and 14.9 mV in the M8 and
M9 mesh. Trial I built the same netlist twice (at the larger die that the
netlist gave before the outline was fixed), once with the old grid and once
with the grid of the plan's Power section: four 1.6 um M9 straps under every
bump column of a 21.6 um bump grid centred on the die, 1.8 um M8 straps, and
stacks from M6 to M9 of six columns of square cuts.

.. code-block:: text

   old grid  drop/VDD 6.4779 % (at most 3), 40.8 mV at g_bank[2].u_bank.g_way[2].u_ram.u_macro (135.136, 186.384)
   new grid  drop/VDD pass: 1.8868 % (at most 3), 11.9 mV at clkbuf_leaf_201_clk (58.806, 29.97)
             drop/VSS pass: 1.3644 % (at most 3), 8.6 mV at clkbuf_leaf_25_clk (80.19, 202.5)

On the frozen outline the new grid left 22 router violations at the pins of a
waiting-table macro. The channels between the waiting table's macro pairs grew
from 12 to 14 um, and trial J routed with none, but ended the ECO at -8.2 ps on
the request ports. The ECO's repair rounds had run with scan enable free, saw
the shift paths as a -980 ps miss of ``clk`` and stopped. With the functional
constraints read again before the rounds, the same database ended at +6.6 ps.

Run 009
-------

Run 009 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``02fd61b`` with an empty build folder. The checkout stood where sign-off
found no locked limits to compare, so it left ``lock`` out, and
``signoff run --only lock`` on the same commit in the working tree passed it. Everything else
passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  goals        12 of 12 items passed
   SIGNOFF PASS tufa_crt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Our own checks passed the four-state run, the latency table, the scan shift,
SLVT, utilization and the farthest bank, and failed three items:

.. code-block:: text

   FAIL skew: 52.1 ps (limit 30), g_bank[2].u_bank.op3_q[36]/CLK at 225.0 to g_bank[0].u_bank.op2_q[32]/CLK at 277.1
   FAIL region_density: limit 65%: ..., middle_west 64%, middle_east 65% (65.1% to one decimal)
   FAIL liberty slow setup: least margin -9.1 ps at ret_data[9] (budget 417 ps)

So ``make signoff`` failed and the block is not signed off, and
``signoff run --release`` was not run. The three items stand in
``signoff/pending`` with their causes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 009
   * - Static drop, VDD and VSS (%)
     - 5.05, 3.92
     - 1.37, 1.50
   * - Power (mW)
     - 102.3
     - 104.1
   * - Setup and hold at sign-off (ps)
     - +40, +7
     - +9, +11
   * - Placed cells
     - 90,073
     - 91,306
   * - Utilization after layout
     - 69.2%
     - 70.1%
   * - Clock skew, our check and sign-off's (ps)
     - 40.3, 41.4
     - 52.1, 53.5
   * - Mutants killed (control)
     - 90.0% (85.0%)
     - 86.7% (85.0%)

Surviving mutants
-----------------

Sign-off's mutant check drew 30 mutants of all the logic and 20 of the control
logic. The survivors of run 009, and what they show:

* ``u_xbar.request_age_q`` cleared by every request instead of only at a
  request's transfer: the 64-cycle patience of requests never ends. No bench
  traffic lets wakes pass a request over 63 times, so the patience is not
  tested (a real escape).
* ``u_sched`` round robin picking the lowest ready slot of a group, and the
  last-group register loaded when no group is ready: the bench checks no
  fairness among waiting slots (real escapes).
* ``u_sched.g_group[18].arm[15]`` stuck at 1: slot 591 is armed in every cycle
  it is not busy. Its spurious wakes find another head or no fit at the bank
  and change nothing, so the ports show no difference on the bench's traffic
  (not proved equivalent).
* The waiting-table injection unit compared with bit 1 inverted: the flip
  lands in another macro's record. The bench arms an injection and writes a
  record into every macro, so it does not see which macro took it (a real
  escape).
* The slot allocator's macro rotation with bit 1 inverted: the offered slots
  come in another order. Only the next-write buffer's load differs (not proved
  equivalent).
* ``history_q[j].wrote`` not cleared by the core reset: the bank's table
  clearing after reset writes every set through the history registers before
  any operation reads it (not proved equivalent).

No better test was written for the real escapes in this session. They stay
listed.

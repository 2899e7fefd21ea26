Run 012: a request held behind an older return
==============================================

The ``return_order`` run of run 011 failed 3 of 3 cases at both bank counts,
and random seeds 30 (four banks) and 17 (eight banks) failed on the order of
responses. In each, two returns wait in the return skid buffer and a request
of the second return's context, transferred a cycle after it, reaches the
request head. The first return goes in lane B, the request goes beside it in
lane A to the other bank, and the second return reaches that bank a cycle
later. The crossbar compared the ages of the two buffer heads only, so it
never saw the second return.

.. code-block:: text

   return order: the request passed its earlier return in 3 of 3 cases
   MISMATCH cycle 849: return order: 3 requests took effect before an earlier return
   random seed 30  MISMATCH cycle 6046: response of tag 0a77 leaves ahead of tag 0a76, which was sent earlier and does not wait
   random seed 17  MISMATCH cycle 6964: response of tag 0d0e leaves ahead of tag 0d0d, which was sent earlier and does not wait

Fix
---

The ingress now registers a third age flag, ``second_return_older``, set when
the return buffer keeps two entries into the next cycle and the second one is
older than the next request head. It is formed one cycle ahead for both
outcomes of the request pop, as the head flags are, and from registers alone.
A return captured in the same cycle is never older than the request head, so
it is left out, and so are the request pins. The crossbar keeps a request off
lane A while the flag is set, and lane A can take a wake instead. We hold
requests to any bank rather than compare the second return's bank, which would
put the request hash on the flag's path. The four-bank logic changes with it.

The ``return_order`` cases now also run at the end of the hazards run, since
the twelve sign-off runs are all taken. Hazards fails them on the RTL before
the fix (3 of 3 at both bank counts, ``BENCH FAIL 5 mismatches in test
hazards``), and the standalone run stays.

Results
-------

Bench runs with ``make bench`` and ``make bench LEVEL=tufa_crt8`` on
``a62f17d`` (before) and ``8369c92`` (after). The twelve runs passed at both
bank counts after the fix, and ``make eco-bench`` and the four-state reset
run (``make sim4``, at both bank counts) passed as well. ``make bench-sim``
was not run.

.. list-table::
   :header-rows: 1

   * - Run
     - Before, 4 banks
     - After, 4 banks
     - Before, 8 banks
     - After, 8 banks
   * - ``return_order``
     - FAIL, 3 of 3
     - PASS, 0 of 6
     - FAIL, 3 of 3
     - PASS, 0 of 6
   * - ``hazards`` with the return order cases (new bench)
     - FAIL
     - PASS, 34,558 cycles
     - FAIL
     - PASS
   * - random seeds 1 to 100
     - seed 30 fails
     - 100 pass
     - seed 17 fails
     - 100 pass
   * - requests, returns, grants per 1,000 cycles
     - 1000 each
     - 1000 each
     - 1000 each
     - 1000 each
   * - one context, ops per 1,000 cycles
     - 1000
     - 1000
     - 1000
     - 1000
   * - latency, cycles
     - 10
     - 10
     - 10
     - 10
   * - waiting run, requests queued per 1,000 cycles
     - 6
     - 2
     - 6
     - 6
   * - waiting run, requests beside wakes on their bank per 1,000 cycles
     - 247
     - 244
     - 235
     - 228

The "before" column of the random seeds is run 011's, and seeds 30 and 17 were
run again on ``a62f17d`` and failed as listed. The waiting run's figures are
not goals. The hold costs a request a cycle or two while returns back up,
which shows in the wake bank case, where requests and wakes share one bank.

Synthesis, ``make synth LEVEL=tufa_crt8`` and ``make eco-synth``, from
``build/flow8/synth`` and ``build/eco/waited/flow/synth`` of each commit. The
estimate is the synthesis log's layout estimate of the clock miss with ideal
clocks, and in brackets the slack with clock trees. The endpoint figures come
from a one-off timing session of the synthesis tool on the written netlist,
not kept in the tree, with wires estimated from the area and no repair, so
only their differences mean something.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, 4 banks
     - After, 4 banks
     - Before, 8 banks
     - After, 8 banks
   * - ``u_xbar`` area (um\ :sup:`2`)
     - 383.56
     - 387.08
     - 397.12
     - 394.53
   * - ``u_ingress`` area (um\ :sup:`2`)
     - 233.31
     - 236.65
     - 237.16
     - 241.30
   * - registers
     - 16,165
     - 16,166
     - 23,636
     - 23,637
   * - cell area (um\ :sup:`2`)
     - 16,804.1
     - 16,772.2
     - 25,850.6
     - 25,898.6
   * - estimate, clock missed by (ps)
     - 145 (-5)
     - 135 (-3)
     - 148 (-4)
     - 84 (+1)
   * - worst ``u_xbar`` endpoint (ps)
     - +7.6
     - -17.4
     - +10.4
     - -9.6
   * - ``second_return_older`` (ps)
     - 
     - -24.8
     - 
     - -49.8

The latest path stays at the request amount's compare with the VC limits
(``req_data`` to ``over_limit_q``) at both bank counts. The new flag's path runs
from the crossbar's issue decision through the pop select into the stamp
compare. It is shorter than the ingress's existing pop paths before the fix
(-67.0 ps at ``count_q`` at eight banks). Synthesis merges the select before
the compare, where we wrote two compares and a select. The crossbar's own paths
from the wake buffer pointers lost 17 to 25 ps on the written netlist, though
the paths that start at the flag keep 70 ps and more. No layout was run.

Sign-off
--------

``signoff run signoff/tufa_crt8.toml --only design,bench,coverage,mutants
--out /var/cache/retorder-so8 -j 4`` on ``8369c92``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 58 s
   PASS  coverage     3 of 3 items passed, 63 s
   PASS  mutants      2 of 2 items passed, 422 s
   note: survivor 23 (all): rtl/tufa_sched.sv:224: 'arm_a_q.slot == 10'(32 * g + i)' stuck at 0 [...] in the logic of u_sched.g_group[29].arm
   note: survivor 101 (control): rtl/tufa_sched.sv:108: '|group_any' stuck at 1 [...] in the logic of u_sched.last_group_q

.. list-table::
   :header-rows: 1

   * - Item
     - ``55a6a9e`` (run 011)
     - ``8369c92``
   * - Coverage, lines
     - 98.436%
     - 98.443%
   * - Coverage, branches
     - 98.3%
     - 98.3%
   * - Mutants, all modules
     - 100% (30 of 30)
     - 96.7% (29 of 30, one of them hung)
   * - Mutants, control
     - 95% (19 of 20, 1 set aside)
     - 95% (19 of 20, 1 set aside)

The draw changes with the RTL, and no mutant of this draw fell on the new flag
or the hold. Survivor 101 is the last-group register of the README. Survivor 23
is new to the draw: lane A's arms never reach the 32 slots of group 29 (slots
928 to 959). An arm from lane A matters only when a granted wake's successor
was not claimed by the walk, and only a few cases reach slots that high. It has
no test yet and stays open.

Not run
-------

The four-bank base configuration and ``make eco-signoff`` were not run. The
waited change's layout lacks the new register, so its equivalence with this
tree's RTL no longer holds, and release 1.3 keeps the fault. The protocol
models do not model the skid buffers and were not run.

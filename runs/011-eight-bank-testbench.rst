Run 011: the testbench at eight banks
=====================================

The eight-bank derivative (``LEVEL=tufa_crt8``) passed nine of the twelve
bench runs on commit ``97cbee2``. Backpressure, random seed 1 and random seed 2
each answered a grant with ``waited`` = 1 where the bench expected 0. At four
banks all twelve passed. The RTL was not changed for any of the work below.

Waited bit after a free order
-----------------------------

All three traces show the same thing. An earlier request of the context was
decided at an order that the interface leaves free: a return in the same cycle
(backpressure, tag ``01e2``), or a wake still on its way (random seed 1, tag
``0361``, and seed 2, tag ``012f``). The design queued it, while the model had
granted it on arrival. Later requests of the context then queued behind it in
the design and were answered by their wakes, while the model kept the list
empty and expected ``waited`` = 0:

.. code-block:: text

   backpressure    MISMATCH cycle 2943: tag 01e9 key 10bb29 answered GRANT with waited 1, expected 0
   random seed 1   MISMATCH cycle 2462: tag 036f key 3c6c7a answered GRANT with waited 1, expected 0
   random seed 2   MISMATCH cycle 1363: tag 014d key 15a7b1 answered GRANT with waited 1, expected 0

In seed 2, for example, tag ``0112`` waits and a return wakes it at edge 1270.
Its first wake read its record before ``012f`` was linked behind it, so the
bank re-armed it, and requests ``012f``, ``013a`` and ``0141`` were all queued
before the second wake came. Tag ``014d`` (edge 1330) found ``013a`` and
``0141`` still waiting and was queued too. The interface leaves the bit free
for a request whose context has woken requests whose responses leave more than
10 cycles after its transfer, but the scoreboard counted only the wakes that
the model itself made. It now also keeps, for each key, the edge of the last
response with ``waited`` set, and leaves a grant on arrival free when that
response left more than 10 cycles after its transfer. The weakness was not
tied to eight banks: with the old bench, random seeds 3 to 60 at four banks
failed the same way in 30 runs.

.. list-table:: Waited flags checked and left free, eight banks
   :header-rows: 1

   * - Run
     - Before
     - After
   * - backpressure
     - FAIL, 994 and 56
     - PASS, 992 and 58
   * - random seed 1
     - FAIL, 3,959 and 142
     - PASS, 3,958 and 143
   * - random seed 2
     - FAIL, 4,011 and 156
     - PASS, 4,010 and 157

The other runs, and all twelve at four banks, kept their counts. A design
whose waited bit is set on one grant on arrival in 32 still fails 11 of the
12 eight-bank runs.

A request that passes an earlier return
---------------------------------------

With the fix in, random seeds 1 to 100 pass at both bank counts except seed 30
at four banks and seed 17 at eight, which fail on the order of responses. In
both, a return is transferred one cycle before a request of the same context,
waits in the return skid buffer behind a return to a busy bank, and reaches the
bank one cycle after the request. The interface says that a return takes effect
before every request on its set transferred in a later cycle. The crossbar
compares the ages of the two buffer heads only. The ``return_order`` run
(``make bench BENCH_RUNS=test=return_order``) rebuilds the case and fails at
both bank counts:

.. code-block:: text

   return order: the request passed its earlier return in 3 of 3 cases
   MISMATCH cycle 849: return order: 3 requests took effect before an earlier return

The run stays in the bench, outside the twelve that sign-off judges. A fix
changes the four-bank logic, so none was made.

Mutants
-------

Sign-off's mutant draw at eight banks left four survivors on ``c6ace7c``.
Three of them were answered with better tests, and the design was not changed.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Test
   * - 2
     - a wake ignores an uncorrectable error in way 3 of bank 4
     - errors run: a double flip met by a wake in every way of every bank;
       fails at bank 4 way 3 with no ``ECC`` response
   * - 5
     - no correction of data bit 1 of way 1 in bank 4
     - errors run: each of the 64 bits flipped in every way of every bank and
       read back by a return, with ``ECC_CORRECTED`` checked; fails at that bit
   * - 21
     - one slot of a group is never "above the last pick" in the round robin
     - waiting run: the fairness case puts its fitting head in each of 25
       places; fails at place 10, unanswered after 759 cycles
   * - 101
     - the group round robin's last group is loaded while no group is ready
     - none. By reasoning it changes only the order of wakes of different
       contexts, which the interface leaves free.

The kills were first seen on the mutated netlist of the ``c6ace7c`` run,
compiled with the new bench by sign-off's own command, and the run on
``55a6a9e`` caught all three (2 and 5 by the errors run, 21 by the waiting
run). With no mutant on, the runs pass.

The old fairness case queued its fitting head in one place only, and its bound
of 440 cycles did not count the eight wakes that the wake buffer can hold ahead
of the head. Queued in the other places on a fresh tracker, the head was
answered up to 534 cycles after its return. The bound is now 566 (33 lane
shares of 16 cycles, the wake's reach of 18 and two grant latencies), and each
place starts from a core reset, which keeps all 25 heads in one group of 32
slots.

Sign-off
--------

``signoff run signoff/tufa_crt8.toml --only lock,design,bench,coverage,mutants
-j 3``, on ``c6ace7c`` and on ``55a6a9e``:

.. list-table::
   :header-rows: 1

   * - Item
     - ``c6ace7c``
     - ``55a6a9e``
   * - lock, design, bench
     - PASS (2, 14 and 16 items)
     - PASS (2, 14 and 16 items)
   * - Coverage, lines
     - 98.436% (1,196 of 1,215)
     - 98.436% (1,196 of 1,215)
   * - Coverage, branches
     - 98.3% (347 of 353)
     - 98.3% (347 of 353)
   * - Mutants, all modules
     - 90% (27 of 30)
     - 100% (30 of 30)
   * - Mutants, control
     - 95% (19 of 20, 1 set aside)
     - 95% (19 of 20, 1 set aside)

The throughput and latency figures meet the locked goals with no margin:
``bench_req_per_kcycle``, ``bench_ret_per_kcycle``, ``bench_gnt_per_kcycle``
and ``bench_ctx_ops_per_kcycle`` are 1000 (at least 1000), and
``bench_latency_max_cycles`` is 10 (at most 10). The goals check itself was
not run. The twelve runs take 10.9 s together at eight banks, with the errors
run at 151,759 cycles (15,402 before) and the waiting run at 38,532 (18,180).
``make sim4`` and ``make bench-sim`` pass at both bank counts, and ``make
eco-bench`` passes at four.

At four banks, ``signoff run signoff/tufa_crt_waited.toml --only
design,bench,coverage,mutants -j 3`` on ``4523e03`` (the bench of
``55a6a9e``) passed too: 98.436% of lines and 98.584% of branches covered,
30 of 30 mutants caught over all modules and 18 of 20 in control logic. The
two survivors there are the last-group register and a bank's history reset,
which the README lists. The four-bank base's own configuration takes release
1.2.1's bench through ``eco/base.patch`` and was not run.

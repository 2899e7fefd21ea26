.. Written by the latency table check (make runs/latency_table.rst RUN=039). Do not edit.

Request-to-grant latency
========================

Run 039, commit ``a7854f9``, written from a tree with no uncommitted changes. The table comes
from the bench's latency test (``test latency seed 1 clk period 0.833 ns``), whose log
``build/bench/verilator/test=latency.log`` was written 2026-12-25 04:46 UTC.
Each bank gets one request with ``gnt_ready`` held high, first to a new context and then to the
same context once it is live. The latency counts clk cycles from the request transfer to the
grant transfer, against a limit of 10.

.. list-table::
   :header-rows: 1

   * - Bank
     - Key
     - New context
     - Live context
     - Limit
   * - 0
     - ``0190dc``
     - 10
     - 10
     - 10
   * - 1
     - ``019260``
     - 10
     - 10
     - 10
   * - 2
     - ``0195f4``
     - 10
     - 10
     - 10
   * - 3
     - ``019718``
     - 10
     - 10
     - 10

Check result: PASS.

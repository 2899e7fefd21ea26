.. Written by the latency table check (make runs/latency_table8.rst RUN=038). Do not edit.

Request-to-grant latency
========================

Run 038, commit ``a7854f9``, written from a tree with no uncommitted changes. The table comes
from the bench's latency test (``test latency seed 1 clk period 0.833 ns``), whose log
``build/bench8/verilator/test=latency.log`` was written 2026-12-25 04:56 UTC.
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
     - ``0320e0``
     - 10
     - 10
     - 10
   * - 1
     - ``032598``
     - 10
     - 10
     - 10
   * - 2
     - ``032ab0``
     - 10
     - 10
     - 10
   * - 3
     - ``032f68``
     - 10
     - 10
     - 10
   * - 4
     - ``033000``
     - 10
     - 10
     - 10
   * - 5
     - ``033538``
     - 10
     - 10
     - 10
   * - 6
     - ``033bd0``
     - 10
     - 10
     - 10
   * - 7
     - ``033c88``
     - 10
     - 10
     - 10

Check result: PASS.

Slot allocator's empty search and release 2.2
=============================================

A request that must wait was rejected with ``WAITQ_FULL`` while about 126
waiting slots were free, at both levels. The slot allocator chose the macro of
its next search from ``has_free``, an OR over the free bitmap, and the bitmap
drops a found slot two edges after the search that found it. A macro whose
last free slot had been found in the same cycle or in the one before still
looked free, the next search there found nothing, and the offer queue, which
holds one offer in steady state while the crossbar takes one every cycle, ran
empty. The crossbar then issued the next request without a slot, and its bank
rejected it.

Fix
---

``has_free`` now leaves out the slot found in the cycle before, and the macro
being searched is chosen again only when the search sees a second free slot in
it (``b7b86c5``). The second-slot term is a two-or-more count over the 128 bits
that the search already encodes, and it only decides ``search_valid_q``. The
next macro's number still comes from the other macros' ``has_free``. An
assertion in the allocator now fails on any search with room in the offer queue
that finds no slot (``a7854f9``).

The testbench's waiting run has a case for it (``0dc7087``). It fills the
table from a core reset with eight contexts queued in turn, so that each holds
one macro, drains the first one's list and refills it with 118 requests in 118
consecutive cycles. Every request must be queued and every list then drains
in order with ``waited`` set. On the allocator before the fix the case failed
at both levels::

    MISMATCH cycle 46222: tag 64aa key 7e1147 answered WAITQ_FULL while it must still wait (sent at edge 46213)
    MISMATCH cycle 46423: emptied macro: request 16 of the refill answered while 126 slots were free

and with the assertion added to that allocator the waiting, limits and hazards
runs failed on it, the last two with no wrong response at the ports::

    %Error: tufa_slot_alloc.sv:185: Assertion failed in tufa_crt_tb.dut.u_slot_alloc: search of macro 7 found no free slot

With the fix all twelve runs pass at both levels, and the case reports 0 of
118 requests answered before the drain.

Timing
------

Trial AT is this tree through ``make final`` at 8 threads, and its final DEF is
the same file as that of the sign-off runs below at both levels. The new path
ends at ``search_valid_q``:

.. list-table::
   :header-rows: 1

   * - Level
     - ``search_valid_q``, slow corner, after the ECO (ps)
     - Flow's setup, hold after the ECO (ps)
     - Trial AS or AQ before the fix (ps)
   * - 8 banks
     - +21.2
     - +6.3, +6.5 (ports)
     - +9.1, +4.9 (AS)
   * - 4 banks
     - +47.8
     - +21.8, +6.8 (ports)
     - +16.8, +9.3 (AQ)

The flow's worst setup path stays on the input ports at both levels, so the
allocator costs no margin there.

Sign-off of both levels
-----------------------

Runs 038 (``tufa_crt8``) and 039 (``tufa_crt``) are ``make signoff
SIGNOFF_ARGS=--record`` on clean checkouts of ``a7854f9``, with empty build
folders and an empty ``HOME``, side by side at 8 threads. Both gave ``SIGNOFF
PASS`` with 28 checks passed, and every own check passed. Against release 2.1
(runs 035 and 034):

.. list-table::
   :header-rows: 1

   * - Figure
     - 8 banks, run 035
     - 8 banks, run 038
     - 4 banks, run 034
     - 4 banks, run 039
   * - Cells at synthesis
     - 95,270
     - 98,514
     - 68,349
     - 70,790
   * - Placed cells
     - 116,529
     - 121,209
     - 85,842
     - 87,699
   * - Standard-cell area (um\ :sup:`2`)
     - 16,392.9
     - 16,906.0
     - 12,057.9
     - 12,278.0
   * - Power at the workload (mW)
     - 125.0
     - 124.7
     - 93.5
     - 94.2
   * - Setup, hold (ps)
     - +8.3, +5.9
     - +12.1, +5.4
     - +18.1, +10.1
     - +26.0, +6.8
   * - Skew, own check (sign-off), insertion (ps)
     - 21.7 (22.0), 261.5
     - 21.1 (22.3), 277.0
     - 27.4 (27.2), 278.5
     - 27.5 (27.9), 251.5
   * - Corrected stage after the ECO (ps)
     - +40.9 (trial AP)
     - +38.0
     - +16.1 (trial AP)
     - +36.2
   * - Mutants, control mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20
     - 29 of 30, 20 of 20

The cells and area that the release adds come from the scan bypass of run
record 018 more than from the allocator, whose unit adds a 128-bit count of
two. The corrected stage is the flow's ``make corrected-stage`` on each run's
final database. The 4-bank mutant survivor 10 holds the mask at 1 in bit 35 of
a waiting-table register file's ``wr_data & wr_mask`` in the bypass, which no
bench run reaches, since the bench keeps ``test_mode`` low.

Worst paths of the sign-off runs, from sign-off's slack check:

.. list-table::
   :header-rows: 1

   * - Run, check
     - Slack (ps)
     - Start
     - End
     - What limits it
   * - 038, setup, func, SS
     - +12.1
     - ``ret_valid``
     - ``u_ingress.entry_q[1][46]``
     - the port's input delay of 417 ps, the write select's fanout into the
       ingress buffer, and two hold buffers (57 ps) on the same path
   * - 038, hold, func, FF
     - +5.4
     - ``u_payload.stage1_q[432]``
     - ``u_payload.stage1_q[404]`` (scan input)
     - a scan neighbour in the payload pipeline, repaired to the hold margin of 5 ps
   * - 039, setup, func, SS
     - +26.0
     - ``req_data[27]``
     - ``u_ingress.over_limit_q[1]``
     - the port's input delay of 333 ps and the amount's comparison with the
       VC limit at capture (ten gates)
   * - 039, hold, func, FF
     - +6.8
     - ``u_payload.stage1_q[516]``
     - ``u_payload.stage1_q[518]`` (scan input)
     - a scan neighbour in the payload pipeline, repaired to the hold margin of 5 ps

Decoder faults
--------------

On the layouts of ``a7854f9`` the rule of the waiting table's fault case found,
at 8 banks, ``net19109`` (an ``XNOR2`` that the timing repair rebuilt), the
inverse of one link syndrome bit into the clean-word test, held at 1. A clean
code word leaves it at 1 and a random link field seldom has that syndrome bit
alone, so the eight patterns of the scan check of ``a7854f9`` did not catch
it. The targeted link words now keep link bit 10 set, stay clean in the first
targeted pattern and have one check bit flipped in each of the next five
(``6c93042``), and the case runs twelve patterns. On trial AT, whose final DEF
is that of runs 038 and 039:

.. list-table::
   :header-rows: 1

   * - Fault
     - 4 banks
     - 8 banks
   * - bank 1 decoder (8 patterns)
     - caught in pattern 7
     - caught in pattern 7
   * - waiting table link decoder, scan check of ``a7854f9`` (8 patterns)
     - caught in patterns 1 and 5
     - not caught
   * - waiting table link decoder, scan check of ``6c93042`` (12 patterns)
     - caught in patterns 1 and 5
     - caught in pattern 3

The own scan check of the sign-off runs ran the scan check of ``a7854f9``
(4 patterns, fast delays) and passed. The one of ``6c93042`` changes only the
targeted words, and CI runs it on the same layouts.

Hold and retry bounds in the interface specification
----------------------------------------------------

The retry figures were measured with a local probe in the testbench of
``2a0e290``, at both levels, and not committed: in a quiet tracker the request
behind the head took effect 1 to 13 cycles before the head's wake, and every
one of 66 retries took effect 17 cycles after the first wake. The bound of 148
cycles on a held request is derived from the pipeline (two holds of 64 passes
behind each other in the request buffer, a wait of up to ten edges for a
next-write buffer credit and up to three for older returns); the same probe
saw at most 136, and no run drives that worst order.

Release runs 040 and 041
------------------------

Each is ``make views LEVEL=...`` and then ``signoff run signoff/LEVEL.toml
--release`` on a clean clone of ``43cfde6`` with an empty build folder and an
empty ``HOME`` (``-j 6`` for ``tufa_crt8``, run 040, 46 minutes, and ``-j 4``
for ``tufa_crt``, run 041, 43 minutes, side by side). The commits after
``a7854f9`` change the scan check's targeted words, records, documents and
the rule of the pictures. Both final DEFs are byte for byte those of runs 038
and 039, and every recorded figure came out the same::

    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS tufa_crt8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS tufa_crt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

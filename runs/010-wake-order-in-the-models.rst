Wake order in the protocol models
=================================

Reading release 1.3 showed that the bank does not decide a wake in the order
that the plan gave. The plan checked the VC limit and the fit first and
re-armed on a null next only a wake that would leave its list, so a wake that
did not fit was never re-armed. ``tufa_bank`` looks at the null next (with
``pending`` of 2 or more) before the limit and the fit, so it re-arms such a
wake as well, and that wake sends no walk stop. Both models had passed once
with each order, but they and the plan kept the order that the RTL does not
have.

We kept the RTL. A wake that does not fit and is re-armed takes one more read
and one more lane A slot, and its retry is decided against the credit and the
limit of its own time. The busy bit still allows one wake of the slot in
flight, the head check keeps the order of the list, the 64-cycle bound of a
request holds whatever the number of wakes, and the walk has already ended at
the null next, so no stop is lost. The only difference at the ports comes
from a VC limit write between the two wakes, and the interface now states it. The plan and the
interface now describe the bank's order, and the models follow it.

Runs
----

Each run is ``make model MODEL_THREADS=2 MODEL_SECONDS=900`` on commit
``97cbee2`` (earlier order) or on its models with the bank's order, with
other runs on the machine. The new cover ``wake that does not fit re-armed``
shows that both models reach the case.

.. code-block:: text

   model: tufa_messages exit 0 after 120 s
           cover "wake re-armed on a null next" hit 4800 times
           cover "wake that does not fit re-armed" hit 2320 times
           1400438 states, 7175298 rules fired in 120s.
   model: tufa_pipeline exit 0 after 518 s
           cover "wake that does not fit re-armed" hit 207716 times
           cover "walk stopped" hit 40 times
           11698378 states, 20690920 rules fired in 518s.

.. list-table::
   :header-rows: 1

   * - Model
     - Earlier order
     - Bank's order
   * - messages, states
     - 1,385,206
     - 1,400,438
   * - messages, time on 2 threads
     - 118 s
     - 120 s
   * - pipeline, states
     - 8,038,995
     - 11,698,378
   * - pipeline, time on 2 threads
     - 350 s
     - 518 s
   * - result
     - no error, every cover hit
     - no error, every cover hit

The broken variant keeps the re-arm but grants a wake that fits before it
looks at the next field (``tests/cases/model/fit_before_null_next.patch`` and
``m_fit_before_null_next.patch``). Both models fail on it:

.. code-block:: text

   model/tufa_pipeline.m:324.19-25: read of undefined value in op.next within rule "request"
           160227 states, 257733 rules fired in 8s.
   Assertion failed: model/tufa_messages.m:512.7-74: slot freed with its link write outstanding
           6767 states, 20775 rules fired in 0s.

Both traces are a head that fits and reads a null next, which the bench's
clear-before-arm case (``test=hazards``) sweeps over 21 offsets of the second
request. A bench run of this tree's RTL with a display on the bank's re-arm
(not committed) passed all twelve runs of ``make bench``. It re-armed a wake that
did not fit 11 times (4 in ``random,seed=1``, 6 in ``random,seed=2`` and 1 in
``waiting``) and a wake that fitted 117 times.

Not checked
-----------

* The models were not run on 4 threads. Scaled by the earlier order's times,
  the pipeline model would take about 250 s there, against the 300 s limit of
  ``make model``.
* No bench case writes a VC limit between a wake that does not fit and its
  retry, and the testbench's reference model has no retry. It ends a chain at
  a wake that does not fit and waits for the next return.

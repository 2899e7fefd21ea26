Tufa-CRT interface
==================

Tufa-CRT (``tufa_crt``) tracks receive-side buffer credit for one network port.
Its eight-bank derivative ``tufa_crt8`` has the same ports, registers and
behaviour with twice the context table, and the two differ only where this
document gives both figures.
A source asks for credit with a reservation request on the request port. The
tracker answers on the grant port with a grant when the credit is there, queues
the request in its waiting table when it is not, and rejects it when it has no
room to hold it. The buffer manager gives credit back on the return port, which
wakes queued requests. Software sets the per-channel credit limits and reads the
statistics over AHB-Lite.

This document gives everything that can be seen at the ports and registers. The
internal structure is in the plan (``doc/plan.rst``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 1.2 GHz (0.833 ns). Every port except AHB-Lite is timed on it.
   * - ``hclk``
     - AHB-Lite fabric clock, 400 MHz (2.5 ns), asynchronous to ``clk``. It
       may stop between accesses, and the core goes on without it.
   * - ``rst_n``
     - Core reset, active low, asynchronous at the pin. Held low for at least
       four ``clk`` cycles.
   * - ``hresetn``
     - Fabric reset, active low, asynchronous at the pin. Held low for at least
       four ``hclk`` cycles. The fabric releases it on an ``hclk`` edge, as
       AHB-Lite expects.

In scan shift mode (``scan_en`` high) both clocks run at 5.0 ns. The memories are
not tested by scan. Through a whole scan test ``test_mode`` is high, and each
register file's read data is then replaced by its bypass, so that capture tests
the ECC decoders behind the memories and the logic in front of them.

Ports
-----

Every port is registered at the block boundary, ready signals included, so no
combinational path runs from an input to an output.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Reservation request handshake
   * - ``req_data``
     - in
     - 128
     - ``clk``
     - Reservation request (format below)
   * - ``ret_valid``, ``ret_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Credit return handshake
   * - ``ret_data``
     - in
     - 64
     - ``clk``
     - Credit return
   * - ``gnt_valid``, ``gnt_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Grant handshake
   * - ``gnt_data``
     - out
     - 64
     - ``clk``
     - Grant or reject
   * - ``pld_in``
     - in
     - 560
     - ``clk``
     - Receive payload bus from the port MAC
   * - ``pld_out``
     - out
     - 560
     - ``clk``
     - Receive payload bus to the packet buffer, ``pld_in`` delayed by exactly
       two cycles
   * - ``ahb_hsel`` ... ``ahb_hresp``
     - 
     - 
     - ``hclk``
     - AHB-Lite slave: ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hready``,
       ``ahb_hwdata[31:0]`` in; ``ahb_hrdata[31:0]``, ``ahb_hreadyout``,
       ``ahb_hresp`` out
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     - 
     - Scan test mode. Static: tied low in functional mode, high for the whole
       scan test, shift and capture alike. It never changes while ``clk`` runs.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - 
     - Scan chains. Chain 15 is on ``hclk``, chains 0 to 14 on ``clk``.

A transfer happens on a rising ``clk`` edge where valid and ready are both high.
Once valid is high, the data must stay stable until the transfer. The block
never withdraws ``gnt_valid`` or changes ``gnt_data`` before the transfer.

The payload bus belongs to the neighbour. Its two pipeline stages are placed in
this block, are never gated or reset, and have no other function.

Data formats
------------

The key of a context is the source endpoint and the virtual channel (VC) of a
request. Bits not listed are reserved: they are ignored on input and zero on
output.

.. list-table:: Request (``req_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 19:0
     - ``src``
     - Source endpoint
   * - 22:20
     - ``vc``
     - Virtual channel
   * - 34:23
     - ``amount``
     - Credit asked for, in 64-byte units, 1 to 4,095
   * - 50:35
     - ``tag``
     - Request tag, returned in the grant

.. list-table:: Return (``ret_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 19:0
     - ``src``
     - Source endpoint
   * - 22:20
     - ``vc``
     - Virtual channel
   * - 34:23
     - ``amount``
     - Credit given back, in 64-byte units

.. list-table:: Grant (``gnt_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 2:0
     - ``status``
     - Outcome, table below
   * - 22:3
     - ``src``
     - Source endpoint of the request
   * - 25:23
     - ``vc``
     - Virtual channel of the request
   * - 37:26
     - ``amount``
     - Amount of the request
   * - 53:38
     - ``tag``
     - Request tag
   * - 54
     - ``waited``
     - 1 when the response was decided at a wake of the waiting request, 0
       when the request was decided on arrival (see Returns and wakes). The
       bit comes with the waited change; releases 1.2 and 1.2.1 keep it at 0

.. list-table:: Grant status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``GRANT``
     - The amount was added to the context's outstanding credit.
   * - 1
     - ``SET_FULL``
     - The key has no context and all four ways of its set hold live contexts.
   * - 2
     - ``WAITQ_FULL``
     - The request had to wait and no waiting slot was free.
   * - 3
     - ``PENDING_FULL``
     - The request had to wait and its context already holds 1,023 waiting
       requests.
   * - 4
     - ``VC_LIMIT``
     - The amount exceeds the VC's credit limit.
   * - 5
     - ``ECC``
     - The tracker met an uncorrectable memory error.
   * - 6
     - ``AMOUNT_ZERO``
     - The amount is zero.

Every request that is accepted gets exactly one response on the grant port,
except in the cases given under Errors and Resets.

Requests
--------

Each key has a context, which holds its outstanding credit (0 to 4,095) and a
list of its waiting requests. A context is live while its outstanding credit or
its count of waiting requests is not zero. The tracker holds up to 2,048 live
contexts, four in each of the 512 sets that the key hashes to, and
``tufa_crt8`` 4,096 in 1,024 sets (the plan gives both hashes, so two keys that
share a set in one may not in the other). A request is decided in this order:

1. An amount of zero is rejected with ``AMOUNT_ZERO``.
2. An amount above the limit of the request's VC is rejected with ``VC_LIMIT``.
3. A key that has no live context, in a set with four live contexts, is rejected
   with ``SET_FULL``.
4. If the context has no waiting requests and its outstanding credit plus the
   amount is within the VC limit, the request is granted and the amount is added
   to the outstanding credit.
5. Otherwise the request must wait. With 1,023 requests already waiting on the
   context it is rejected with ``PENDING_FULL``. With no free waiting slot it is
   rejected with ``WAITQ_FULL``. Otherwise it is queued at the tail of the
   context's list, and nothing is sent yet.

For example, with a VC limit of 1,000 and an outstanding credit of 900, a request
for 50 is granted (950). A second request for 100 waits. A return of 200 brings
the credit to 750, wakes the waiting request, and it is granted (850).

The waiting table holds 1,024 requests. A slot is taken only by a waiting
request. Note that a request in flight holds a slot that it may not need, so a
request can be rejected with ``WAITQ_FULL`` while up to ten slots are still held
that way (eight requests in flight and two offers queued at the allocator). A
slot that a wake frees is offered again up to 14 cycles after the wake took the
request lane, and is held the same way until then. Near a full table the
testbench must accept either outcome.

Returns and wakes
-----------------

A return lowers the outstanding credit of its context by its amount. A return
of zero is allowed and changes nothing, but it still wakes the head of a
waiting list. A return
for a key with no live context is dropped and counted in ``RETURN_ERRORS``. A
return above the outstanding credit sets the credit to zero and is counted in
``RETURN_ERRORS`` as well. Returns have no response.

When a return leaves a context with waiting requests, the head of its list is
woken. A wake is granted if the context's credit plus its amount is within the
VC limit, and then the next waiting request is woken in turn. The limit is read
when the wake takes effect, so a waiting request whose amount is above a lowered
limit is rejected with ``VC_LIMIT``, and the next one is woken. Credit that was
granted before a limit was lowered stays outstanding, above the new limit, until
it is returned.

A wake that does not fit stays at the head of its list until the next return.
The requests behind it are not woken, and nothing about them changes. Inside the
tracker, wakes of the requests behind the head may already be on their way to
the bank (the plan calls this the walk), but they take no effect and make no
response. Credit returned in the meantime stays with the context, and the next
return wakes the head again.

For example, with a VC limit of 10 and an outstanding credit of 10, a context
holds waiting requests for 4, 1 and 2 units. A return of 2 wakes the head, which
does not fit (8 + 4 > 10). The request for 1 would fit, but it waits behind the
head and gets no response. A return of 3 then brings the credit to 5. The head
is granted (9), then the request for 1 (10), and the request for 2 does not fit
and waits at the head.

When the request behind the head took effect at most 13 cycles before the
head's wake, the tracker can wake the head once more by itself. The window
grows by the cycles that the wake waited for the request lane and that the
link to the request waited in the next-write buffer. In a quiet tracker the
retry takes effect 17 cycles after the first wake, and otherwise it is picked
and takes the request lane like any other wake. It is decided like any wake.
Without a return or a VC limit write in between it does not fit either and
makes no response, but a limit raised in between can let the head be granted
without a return, and one lowered below its amount rejects it with
``VC_LIMIT``.

The ``waited`` bit of a grant tells the source whether its request was queued.
A request that is decided on arrival is answered with ``waited`` = 0, whatever
its status. A request that was queued is answered by its wake with
``waited`` = 1, and the status is ``GRANT``, ``VC_LIMIT`` (the limit was lowered
under it) or ``ECC`` (the wake met an uncorrectable error in its record or its
context).

For example, a context at its limit of two units holds one waiting request for
one unit, and a return of two units lets it fit. In a quiet tracker (see Order
and timing) a second request for one unit that is transferred up to 16 cycles
after the return takes the request lane ahead of the head's wake. It is queued
behind the head and later granted with ``waited`` = 1. One transferred 17 or
more cycles after the return finds the list just emptied and is granted on
arrival with ``waited`` = 0.

The value follows from the order of effect, which is fixed except in these
cases, where either value can be seen:

* A request and a return of its context in the same cycle, while its list is
  empty, or a later return while the request is held at the crossbar. The
  return can let the request fit on arrival (``waited`` = 0) or wake it after it
  was queued (``waited`` = 1). The status is ``GRANT`` in both.
* A request whose context has woken requests whose responses have not all left
  the grant port within 10 cycles of its transfer. The request can find the list
  already empty (``waited`` = 0) or be queued behind the wakes (``waited`` = 1),
  and it is granted in both. In a quiet tracker the order below fixes it.
* A request transferred while a ``VC_LIMIT`` write of its VC takes effect,
  where the order is free (see Order and timing), if its amount is above the
  new limit and it must wait under the old one. It is rejected with
  ``VC_LIMIT`` on arrival (``waited`` = 0) or at its wake (``waited`` = 1).
* Near a full list or table, a request that is rejected with ``PENDING_FULL``
  or ``WAITQ_FULL`` instead of being queued, as described above. A reject always
  has ``waited`` = 0.
* After a halt, an ``ECC`` response to a request accepted before the halt can
  have either value, since the error may have been met on arrival or at the
  wake.

Wakes of other contexts, in the same bank or not, change the ``waited`` bit of a
request only through the ways of its set and the slots of the waiting table.

Order and timing
----------------

Requests, returns and wakes of one context take effect in the orders below.
Operations of different contexts in one set or one bank meet only through the
ways of the set and the slots of the waiting table, and the table gives those
cases too.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two requests
     - Take effect in the order of their transfer. Responses to requests that do
       not wait leave in that order.
   * - Two returns
     - Take effect in the order of their transfer.
   * - A return and a request on one context
     - Both take effect. A return takes effect before every request on its set
       transferred in a later cycle. In the same cycle the order is free. A
       request takes effect before a later return unless the request is held
       back at the crossbar (grant backpressure, wakes taking the lane, or a
       full next-write buffer), so that order is free.
   * - Two requests to one set
     - Take effect in transfer order, so back-to-back misses take different ways.
   * - A return and a request for a new key in a full set
     - A return that leaves its context with no credit and nothing waiting frees
       its way. A request transferred in a later cycle finds the free way, and
       in the same cycle the order is free, so the request is granted or
       rejected with ``SET_FULL``.
   * - A wake and a request on one context
     - A request that takes effect while its context has waiting requests is
       queued behind them. A wake takes effect 12 or more cycles after the
       operation that woke it, and the exact cycle is free, so whether a new
       request finds the list already empty is free. Near a full list it is
       free in the same way whether the request finds 1,023 waiting and is
       rejected with ``PENDING_FULL``, except in the quiet case below.
   * - A wake and a request of another context in the same bank
     - The order is free. A wake goes ahead of a request to its own bank, so an
       older waiting request usually takes effect first, but a request that
       wakes have been chosen over in 63 cycles goes ahead of them. Only ways
       and slots depend on the order: a wake that leaves its list frees a slot,
       and one rejected with ``VC_LIMIT`` that leaves its context with no credit
       and nothing waiting frees a way.
   * - Two wakes of one context
     - Take effect in list order. After a wake that does not fit, no later
       request of the list takes effect until a return, or the retry above,
       wakes the head again.
   * - Wakes of different contexts
     - Served in round robin over their waiting slots (see Wake order). In a
       quiet tracker this fixes the order of heads woken in one cycle.
       Otherwise the order is free, and only ways and slots depend on it.
   * - A wake and a return on one context
     - The wake sees every return that took effect before it. A return that takes
       effect after a wake that did not fit wakes the head again.
   * - Grants of one context
     - Leave in the order of its requests. A reject is sent when its request takes
       effect, so it can pass earlier requests of the context that are waiting.
   * - A freed slot and a request that must wait
     - A slot is free again once the wake of its request has left the list, or
       once a request that did not need its pre-assigned slot has taken effect.
       Which later request gets it is free, and matters only near a full table
       (see ``WAITQ_FULL`` above).
   * - A VC limit write during traffic
     - Requests transferred after the write's AHB data phase has ended see the new
       limit, and those transferred before its address phase see the old one
       unless they are held back at the crossbar. In between the order is
       free. A wake uses the limit in force when it takes effect. A request
       is decided with the limit that it met at the crossbar, so one
       transferred in between can see the old limit even after a wake of its
       context has used the new one.
   * - A ``CTRL.ENABLE`` write during traffic
     - ``req_ready`` and ``ret_ready`` fall two ``clk`` cycles after the write
       takes effect on the core side, before its AHB data phase ends. A transfer
       made while ready was still high is performed. Wakes go on.
   * - ``STATS_CTRL`` writes and counter reads during traffic
     - As given under Statistics. A counter read returns a copy taken in one
       cycle.
   * - An ``ECC_INJECT`` write and the writes of its unit
     - The flip lands on the next write into the unit after the register write
       takes effect on the core side. A write while a flip is armed replaces its
       fields, and the flip uses the new ones. Writing 0 to ``ARMED`` does not
       cancel it.

Throughput and latency, with ``gnt_ready`` high:

* one request and one return every cycle, to different banks;
* one grant every cycle;
* one operation every cycle on a single context (requests and returns
  interleaved);
* requests that must wait at about half rate while every free waiting slot is
  in one waiting macro (slot s is in macro s mod 8);
* a request that is granted at once, and that nothing holds at the crossbar, is
  answered 10 cycles after its transfer: ``gnt_valid`` is high after the ninth
  edge and the grant transfers on the tenth, for every bank.

A request can be held at the crossbar by a return to the same bank that is
older or came in the same cycle (one cycle), by an older return to any bank
that waits behind another return (up to two cycles), by missing grant credits
or a full next-write buffer, and by wakes. Wakes use the request lane in cycles with no
request, and a wake that has waited 16 cycles goes first, so requests to other
banks keep at least 15 cycles in 16. A wake also goes ahead of a request to its
own bank, until wakes have been chosen over that request in 63 cycles,
counted while it is the oldest request held. A held request takes effect within
148 cycles of its transfer, apart from cycles with ``gnt_ready`` low and cycles
lost to returns transferred 33 to 63 cycles (modulo 64) after it, which the
crossbar takes for older because its transfer stamps wrap at 64.

In a quiet tracker (``gnt_ready`` high, no other wake on its way and no request
held) the order is fixed. A request takes the request lane one cycle after its
transfer. The first wake of a return is ready for the lane 18 cycles after the
return's transfer, and each further wake of a list walk 2 cycles after the one
before it. A wake that is ready in the cycle that a request of its own bank
wants goes first. The testbench holds requests that meet a wake near a full
list or table to this order.

Wake order
~~~~~~~~~~

Waiting sources are served in round robin over their waiting slots. The 1,024
slots form 32 groups of 32 (slot 45 is in group 1), and the tracker turns from
group to group in increasing order, wrapping around, starting after the group
that it turned to last. That group is kept while no head is woken, so the first
wakes after a quiet spell do not start the turn again at group 0. Within a
group the slots are taken in turn in the same way.

In a quiet tracker the rule fixes the order of heads that are woken in the same
cycle. Such a pair is the head of a return that takes the return lane in the
cycle that a granted wake of another bank takes the request lane, and the next
request of that wake's list, when the list walk has not already sent it. A
queued request takes the slot that the allocator offers it, and right after a
core reset requests that wait take slots 1, 2 and so on in the order in which
they are queued, give or take eight slots.

For example, the last wake came from slot 297 (group 9), and heads in slots 45
(group 1) and 587 (group 18) are woken in one cycle. The wake of slot 587 goes
first. Had the last wake come from group 20, slot 45 would go first.

Errors
------

Both tables are protected by SEC-DED. A corrected error is counted in
``ECC_CORRECTED`` once for the operation that met it. In the context table the
correct entry is written back when the operation writes that way. An operation
that writes no entry (a ``SET_FULL``, ``PENDING_FULL`` or ``WAITQ_FULL`` reject,
a return for a key with no live context, or a wake that changes nothing) writes
back the lowest corrected way that it read instead. A wake checks only its own
context's way. Any other error in the set, and an error in a waiting record,
stays in memory and is counted again by the next operation that reads it. A
request rejected for ``AMOUNT_ZERO`` or ``VC_LIMIT`` ignores errors in its set.
An uncorrectable error halts the tracker:

* the operation that met it is rejected with ``ECC`` (a request or a wake) or
  dropped (a return), and an ``ECC`` response to a wake carries the ``src``,
  ``vc``, ``amount`` and ``tag`` read from the failed words, which can be wrong;
* ``req_ready`` and ``ret_ready`` go low and stay low until ``rst_n``;
* ``STATUS.HALTED`` and ``STATS_FLAGS.DIRTY`` are set and ``ECC_UNCORRECTABLE``
  counts the error;
* a request accepted before the halt and not yet answered gets at most one
  response, with its normal outcome or ``ECC``. Waiting requests may get no
  response.

The ``ECC_INJECT`` register flips one or two chosen bits of the next word written
into a chosen bank of the context table or macro of the waiting table, so that
the testbench can reach both cases from the ports. Note that the flipped word is
only read from memory by an operation that starts at least five cycles after the
write. Closer operations on the same set take the value forwarded inside the bank.

Resets
------

Each reset acts in its own clock domain, and either one can be asserted alone.

``rst_n`` low is seen after the second ``clk`` edge that samples it (the
synchronizer). ``req_ready``, ``ret_ready`` and ``gnt_valid`` are low after the
third edge, and the rest of the core enters reset at the fourth. A transfer on
the third edge is therefore taken before the core is in reset, and is then
discarded with everything else. ``gnt_valid`` stays low until a new grant.
After ``rst_n`` rises the tracker clears its
context table for 128 cycles and then raises ``req_ready`` and ``ret_ready``
(``STATUS.READY``). While the core is in reset or clearing, an AHB access to a
core register ends with an ERROR response and has no effect.

``hresetn`` low resets the AHB-Lite slave and the fabric registers. An access
whose address phase ends in the first ``hclk`` cycle after ``hresetn`` rises is
performed, and ``ahb_hreadyout`` stays low until the slave is out of reset and
the access is done.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - 
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - Contexts, waiting requests, grants not yet transferred
     - Lost. No response is sent for them.
     - Kept, and traffic goes on.
   * - Core registers (``CTRL``, ``STATUS``, ``ECC_INJECT``, ``VC_LIMIT``)
     - Back to their reset values. An armed injection is cancelled.
     - Kept.
   * - Counters and ``STATS_CTRL``, ``STATS_FLAGS``
     - Cleared and stopped.
     - Kept, and a run goes on counting.
   * - ``ID``, ``SCRATCH`` and the AHB-Lite slave
     - Kept, and fabric accesses go on.
     - ``SCRATCH`` back to 0.
   * - An AHB access to a core register in progress
     - Ends with OKAY or ERROR, which is free. Either way the register holds its
       reset value once the core is out of reset.
     - Gets no response, since the master is reset too. A write of it is
       performed or not, which is free.
   * - The payload bus
     - Goes on, two cycles from ``pld_in`` to ``pld_out``.
     - Goes on.

AHB-Lite registers
------------------

The slave takes 32-bit accesses (``ahb_hsize`` = 2) to word-aligned addresses, and
decodes ``ahb_haddr[11:0]``. Bursts are taken as single transfers, and
``ahb_hprot`` and ``ahb_hmastlock`` are ignored. Any other size, an unaligned
address or an unmapped address gets a two-cycle ERROR response. Fabric
registers answer with no wait state. A core register access crosses to ``clk``
and back, so it takes wait states (about 6 ``hclk`` cycles). Reserved register
bits are ignored on write and read as 0. A write to a read-only register is
answered OKAY and changes nothing.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - fabric
     - RO
     - 0x5443_5201, 0x5443_5301 in ``tufa_crt8``
     - Block identifier and version; bits 11:8 hold log2 of the bank count
   * - 0x004
     - ``SCRATCH``
     - fabric
     - RW
     - 0
     - Free for software
   * - 0x010
     - ``CTRL``
     - core
     - RW
     - 0x1
     - Bit 0 ``ENABLE``: when low, ``req_ready`` and ``ret_ready`` are held low
       (wakes go on)
   * - 0x014
     - ``STATUS``
     - core
     - RO
     - 
     - Bit 0 ``READY`` (table cleared), bit 1 ``HALTED``
   * - 0x020
     - ``STATS_CTRL``
     - core
     - RW
     - 0
     - Write bit 0 ``START`` or bit 1 ``STOP`` (1 acts, 0 does nothing). With
       both bits set, ``START`` acts when no run is open and ``STOP`` when one
       is. Reads bit 0 ``RUNNING`` and bit 1 ``FROZEN``.
   * - 0x024
     - ``STATS_FLAGS``
     - core
     - RO
     - 0
     - Bit 0 ``DIRTY``
   * - 0x030
     - ``ECC_INJECT``
     - core
     - RW
     - 0
     - Bits 5:0 ``BIT_A``, 13:8 ``BIT_B``, 16 ``FLIP_A``, 17 ``FLIP_B``, 20
       ``TABLE`` (0 context, 1 waiting), 26:24 ``UNIT`` (bank or waiting macro),
       31 ``ARMED`` (write 1 to arm; reads 1 until the flip is applied).
       Armed with neither ``FLIP`` bit, it is used by the next write and flips
       nothing. With ``BIT_A`` equal to ``BIT_B`` that bit is flipped once. At
       4 banks a context-table ``UNIT`` of 4 to 7 names no bank, and the flip
       stays armed.
   * - 0x040 + 4 v
     - ``VC_LIMIT`` v (v = 0 to 7)
     - core
     - RW
     - 0xFFF
     - Bits 11:0, credit limit of VC v
   * - 0x080
     - ``RUN_CYCLES``
     - core
     - RO
     - 0
     - Cycles in the run
   * - 0x084
     - ``REQUESTS``
     - core
     - RO
     - 0
     - Requests transferred
   * - 0x088
     - ``RETURNS``
     - core
     - RO
     - 0
     - Returns transferred
   * - 0x08C
     - ``GRANTS``
     - core
     - RO
     - 0
     - Responses with status ``GRANT`` transferred
   * - 0x090
     - ``REJECTS``
     - core
     - RO
     - 0
     - Responses with any other status transferred
   * - 0x094
     - ``QUEUED``
     - core
     - RO
     - 0
     - Requests that entered the waiting table
   * - 0x098
     - ``WAKES``
     - core
     - RO
     - 0
     - Wakes that left the waiting list (granted or rejected)
   * - 0x09C
     - ``ECC_CORRECTED``
     - core
     - RO
     - 0
     - Operations that corrected a memory error (at most one count each)
   * - 0x0A0
     - ``ECC_UNCORRECTABLE``
     - core
     - RO
     - 0
     - Uncorrectable memory errors
   * - 0x0A4
     - ``RETURN_ERRORS``
     - core
     - RO
     - 0
     - Returns for an unknown context or above the outstanding credit

The ``ECC_INJECT`` flip applies to the write data of the next write into the unit.
Bits outside that write's mask are not stored, so a flip of bits 47 to 62 of a
waiting macro lands on the next write of either kind, and a flip of bits 0 to 46
only on a new record.

Statistics
----------

The counters follow the epoch rules of the interconnect measurement reference
(PCIe Benchmark Interpretation, section 10). They run from a ``START`` to a
``STOP``:

* ``START`` zeroes every counter and clears ``DIRTY``. Events in the cycle in
  which it acts are not counted.
* Every cycle of the run is counted in ``RUN_CYCLES``, and an event in the cycle
  in which ``STOP`` acts is counted inside the run. With one request every cycle,
  ``REQUESTS`` therefore equals ``RUN_CYCLES``.
* ``STOP`` freezes all counters in one cycle. They then read the same until the
  next ``START``.
* ``DIRTY`` is sticky. It is set by a corrected or uncorrectable error, a reject
  or a return error during the run, and by a halt at any time.
* A ``START`` while running and a ``STOP`` while not running are ignored.
* Counters saturate at 0xFFFF_FFFF.

A counter read returns a copy taken on the ``clk`` side in one cycle, so a read
never mixes two counts.

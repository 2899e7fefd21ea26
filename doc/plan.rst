Tufa-CRT plan
=============

Tufa-CRT is the receive-side credit reservation tracker of one network port.
A source asks for buffer credit with a reservation request, and the tracker
grants it when the credit is there, queues it when it is not, and rejects it
when it has no room to hold it. The buffer manager gives credit back with
returns, and a return wakes the requests that wait on its context. The block
is one flat level, ``tufa_crt``, in ASAP7 at 1.2 GHz, with 24
``fakeregfile_128x64`` macros (1R1W, 128 words of 64 bits) and about 77,000
placed standard cells. What the ports and registers do is in
``doc/interface.rst``. This document is the specification of the inside, with
its floorplan and clocking.

Sizes
-----

Keys and the hash
~~~~~~~~~~~~~~~~~

A context is named by its key, the 20-bit source endpoint and the 3-bit virtual
channel, ``key = {vc, src}``. The table has ``NUM_BANKS`` banks of 4 ways and
128 sets. ``NUM_BANKS`` is 4 (the trial synthesis in ``runs/`` set it), so the
table has 512 sets of four contexts, 2,048 in all, in 16 macros. The set index
is 9 bits (``IB`` = 9), the low 2 bits of which pick the bank:

.. code-block:: text

   index = key[8:0] ^ key[17:9] ^ {4'b0, key[22:18]}
   bank  = index[1:0]
   set   = index[8:2]
   tag   = key[22:9]           (14 bits, the top three are the VC)

The index is the low key bits XORed with a fold of the tag, so the key is
rebuilt from the tag and the index, and the tag stores only 14 bits. Because
the VC is the top of the tag, a bank knows a context's VC from its entry
alone, which a wake needs (below). For example, source 0x12345 on VC 2 has
key 0x212345, index 0x145 ^ 0x091 ^ 0x008 = 0x1DC, so bank 0, set 0x77, tag
0x1091.

The RTL also takes ``NUM_BANKS`` = 8, the plan's first size (``IB`` = 10,
``index = key[9:0] ^ key[19:10] ^ {7'b0, key[22:20]}``, ``bank = index[2:0]``,
``set = index[9:3]``, a 13-bit tag and 4,096 contexts). Other bank counts are
not allowed, since the fold would not be invertible. A context index is
``{bank, set, way}``, 11 bits at 4 banks and 12 at 8.

Context entry
~~~~~~~~~~~~~

An entry is one 64-bit word of a way's macro, 56 data bits and 8 check bits of
an extended Hamming code (single error correct, double error detect).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Width
     - Why that width
   * - 11:0
     - ``credit``
     - 12
     - outstanding credit, up to the largest VC limit of 4,095 units
   * - 21:12
     - ``pending``
     - 10
     - waiting requests, up to 1,023
   * - 31:22
     - ``head``
     - 10
     - first waiting slot of 1,024
   * - 41:32
     - ``tail``
     - 10
     - last waiting slot
   * - 55:42 (54:42)
     - ``tag``
     - 14 (13)
     - upper key bits at 4 (8) banks
   * - 63:56
     - check bits
     - 8
     - SEC-DED over bits 55:0

That is 56 data bits at 4 banks and 55 at 8, within the 56 of a (64,56) word.
There is no valid bit. A context is live while ``credit`` or ``pending`` is not
zero, and an operation never leaves a live context without one of them, so a
dead way is free. After ``rst_n`` each bank writes an all-zero entry with its
check bits into every set (128 cycles), and only then raises ready.

Waiting record
~~~~~~~~~~~~~~

A waiting request occupies one slot of the waiting table, eight macros of 128
records. Slot ``s`` is word ``s[9:3]`` of macro ``s[2:0]``, so consecutive
slots fall in different macros. A record has two separately coded fields,
written with the macro's bit mask:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Contents
   * - 46:0
     - request part
     - context index (12, the top bit zero at 4 banks), amount (12), request
       tag (16), 7 check bits
   * - 62:47
     - next part
     - next-valid (1), next slot (10), 5 check bits
   * - 63
     - unused
     - written as zero

A new record is written whole with next-valid low. Linking the old tail to a
new slot writes only the next part. The record does not hold the VC, because
40 + 3 data bits need 7 check bits and the word would need 65. The wake takes
its VC from the context's tag instead.

A read of a record on the edge that its next part is written sees undefined
next bits, while the request part, which the mask leaves alone, reads as
stored. The waiting table compares every read, picked or walked, with the
write of the same edge. On a match it takes the next field as null and
ignores its check bits, so the wake carries a null next and the bank's re-arm
rule below takes over. A context whose ``pending`` has reached 1,023 rejects a
request that would have to wait with ``PENDING_FULL``, so the count never wraps.

The number of waiting slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~

By Little's law the slots needed are the rate at which requests start to wait
times the time they wait, as in the queue-depth section of the interconnect
measurement reference (PCIe Benchmark Interpretation, section 8). A request
waits for credit to come back, which takes about one credit round trip: the
granted message is sent, lands in the packet buffer and is drained, and the
buffer manager returns its credit. In the worst sustained case every request
waits, one a cycle at 1.2 GHz. We assume a round trip of 850 ns, which gives

.. code-block:: text

   N = 1.2e9 /s x 850e-9 s = 1,020 slots

so 1,024 slots hold one waiting request a cycle for a round trip of up to 853 ns.
A longer round trip, or a smaller waiting share, trades directly against it.
The integration notes state the assumption. Up to six slots can be held for a
few cycles by requests in flight that do not need them, which is the only loss.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``tufa_ingress``
     - two-entry skid buffers for requests and returns, so ready is registered;
       the key hash, and the zero and limit checks against local copies of the
       VC limits
   * - ``tufa_xbar``
     - hash and bank select, the VC limit lookup and the zero and limit rejects,
       slot pre-assignment, lane arbitration and admission
   * - ``tufa_bank`` (``NUM_BANKS``)
     - four way macros, read, ECC, forwarding, tag compare, the update loop,
       ECC encode and write
   * - ``tufa_merge``
     - collects the lane results of all banks, one of each lane a cycle
   * - ``tufa_slot_alloc``
     - free-slot bitmap of 1,024 bits, offers one free slot a cycle, rotating
       over the macros
   * - ``tufa_waitq``
     - the eight waiting-table macros, record writes, the next-write buffer, the
       record read for each wake
   * - ``tufa_sched``
     - ready and busy bitmaps of 1,024 bits and a two-level round-robin picker
   * - ``tufa_gnt_out``
     - grant port: an output register, a pre-loaded next register and a
       14-entry FIFO, 16 entries in all
   * - ``tufa_stats``
     - event counters with run epochs
   * - ``tufa_csr``
     - AHB-Lite slave on ``hclk``, the register file and its crossing to ``clk``
   * - ``tufa_payload_pipe``
     - the neighbour's two 560-bit stages
   * - wrappers
     - ``tufa_sram_1r1w_128x64``, ``tufa_clock_gate``, ``tufa_sync``,
       ``tufa_reset_sync``

Operations
----------

Two lanes carry operations to the banks. Lane A carries requests and wakes,
and lane B carries returns. Each bank takes one operation a cycle, so when both
lanes want one bank, one lane waits a cycle. The older of a request and a
return goes first, and otherwise the priority alternates. A bank is a single
in-order pipeline, and all the rules below follow from the order in which
operations reach it.

A request that finds its context with nothing waiting and enough credit is
granted. One that must wait is written into the slot that the crossbar gave it,
linked behind the old tail, and counted in ``pending``. The head of a list is
not armed when it is queued. It waits for a return, because until credit comes
back nothing can change its outcome. A return lowers ``credit`` and, when the
context has waiting requests, arms the head slot in the scheduler's ready
bitmap. The scheduler picks an armed slot, the waiting table reads its record,
and the record goes to the crossbar as a wake.

At the bank a wake addresses its context by index, not by key, and it acts
only when its slot is the context's ``head``. A wake whose slot is not the head
changes nothing and makes no response. Such a wake comes from the list walk
below, behind a wake that did not fit. A wake that meets an uncorrectable
error is rejected with ``ECC`` ahead of all this (see Errors). At the head the
bank takes the first of these cases that applies:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Order
     - Case
     - Outcome
   * - 1
     - next-valid low while ``pending`` is 2 or more
     - entry unchanged, the same slot re-armed, no response
   * - 2
     - amount above the limit of the VC in the stored tag
     - rejected with ``VC_LIMIT``, and the wake leaves the list as a granted
       one does
   * - 3
     - credit plus amount within that limit
     - granted, which frees the slot, moves ``head`` to the record's next
       slot, lowers ``pending`` and, when requests still wait, arms the new
       head
   * - 4
     - none of the above (the wake does not fit)
     - entry unchanged, not re-armed, no response, and the walk of the
       context is stopped

The first case covers a next field that was read before its successor was
linked. The read came before the link write, or met it on the same edge, so
the bank cannot follow it. The second read of the record sees the link. The
bank looks at this before the limit and the fit, so a wake that does not fit
is also re-armed when its next field was not readable. Its retry is decided
like any other wake, against the credit and the limit of its own time. Only a
wake of case 4 waits for the next return.

For example, take a context with a VC limit of 4, a credit of 4 and one
request for 2 units waiting in slot 5. A return of 1 unit lowers the credit to
3 and arms slot 5, and the waiting table reads its record. A request for 1
unit of the same context reaches the bank between that read and the wake, so it
is queued in slot 6 and its link from slot 5 is written after the read. The
wake of slot 5 then arrives with a null next and a ``pending`` of 2. It would
not fit (3 + 2 > 4), but case 1 comes first and slot 5 is re-armed. The second
read gives next slot 6, and the second wake does not fit either (case 4). It
stops the walk, the walked wake of slot 6 is discarded behind it, and slot 5
waits for the next return. Had the limit been raised to 5 between the two
wakes, the second one would have been granted without a return.

Each slot has a busy bit in the scheduler. A pick or a walk claim sets it,
and the wake's own result clears it. An arm of a busy slot is dropped, but a
wake result that clears a slot and an arm of it in the same cycle leave it
armed. Dropping is safe because lane A and lane B results reach the scheduler
with one fixed latency, in bank order. A return that took effect before the
wake is already in the wake's credit, and one that takes effect after it arms
the slot only after the wake's result has cleared the busy bit. So a slot
never has two wakes in flight, and only its own wake frees it.

Picking a wake
~~~~~~~~~~~~~~

The scheduler serves armed slots in two levels of round robin, which is how
the tracker meets the requirement of round-robin grant selection between
waiting sources. The 1,024 slots form 32 groups of 32, and a slot's group is
``slot[9:5]``. In every cycle in which a slot is armed, the first level
chooses the first group above the last chosen group that has an armed slot,
and wraps around to the lowest such group, which may be the last chosen group
itself, when there is none above. A cycle with no
armed slot leaves the last chosen group as it was, so after an idle spell the
turn goes on from the group that was served last. In the next cycle the
second level picks, from the chosen group, the first armed slot above the
slot last picked in that group, wrapping in the same way, provided that the
wake buffer has room and the tracker has not halted. Each group keeps its own
last slot, and it changes only when a slot of the group is picked.

The first level turns in every cycle with an armed slot, whether or not the
second level picks, so with slots armed in two groups it alternates between
them from cycle to cycle.

For example, suppose the last wake came from slot 297 (group 9) and the
scheduler has been idle since. A wake granted in bank 0, whose walk ended
early, arms its next request in slot 45 (group 1), and a return in bank 2 arms
its head in slot 587 (group 18), on the same edge. The first level chooses
group 18, the first above 9, and the wake of slot 587 goes ahead of that of
slot 45. Had the last wake come from group 20, slot 45 would go first.

Walking a list
~~~~~~~~~~~~~~

A context that once waited must get back to one operation a cycle, so its
wakes cannot wait for each other's results. When the waiting table has read a
record, it already holds the next slot of the list, and it reads that record
two cycles later without waiting for the bank. We call this the walk. Each
record read by the walk goes out as a wake right behind its predecessor, so a
long list leaves the table at one wake every two cycles, which is the share of
lane A that requests leave free when they arrive every other cycle.

The walk reads the record on the edge that its claim is made, and the
scheduler decides the claim in the next cycle on the bitmaps of that cycle.
It applies a successful claim one cycle later, as it does a pick, and leaves
the claimed slot out of that cycle's pick. Picks and claims share one count
of wake buffer room, taken at the pick or the claim and given back when the
wake leaves the buffer. The buffer is a first-in first-out queue of eight.

The walk claims each slot in the scheduler before its wake may leave. A claim
succeeds only when the slot is neither armed nor busy, no pick of it is on its
way into the bitmaps, the wake buffer has room and the tracker has not
halted. A successful claim sets the slot busy, exactly as a pick does, and an
arm of the slot in the same cycle is dropped. A failed claim discards the
record that was read, and the walk ends there. The walk also ends at a null or
colliding next field, at a next field with a check-bit error, and when a pick
needs the read port in the cycle that the walk wants. Ending a walk early is
always safe, because the bank arms the new head when it grants a wake.

The next field is checked and decoded straight from the read data register,
and its slot drives the read address of its macro in the following cycle, so
a walk step takes two cycles. A pick and a walk can share the read port in
alternate cycles.

A wake that does not fit also ends its context's walk (case 4 above). Its
result reaches the waiting table with the other results, and the walk stops at
the next record of that context that it reads. Without the stop, one returned
unit would send the rest of a long list through the bank for nothing. A
re-armed wake sends no stop, because after a null next the walk has already
ended there.

Order within a context is kept by the head check at the bank. The walk sends a
context's wakes in list order, lane A keeps that order, and a wake acts only
when it finds its slot at the head. When a wake does not fit, the head stays
on its slot and every walked wake behind it finds another head and is
discarded. Their busy bits clear as they pass the merge, so the next return
arms the head and a new walk starts from it. The credit that returns bring in
the meantime stays in the entry, so the first wakes of the new walk fit.

A walk reads a slot only while its predecessor's wake is still on its way to
the bank. The predecessor is still in the list then, so the slot that its next
field names is still waiting and cannot be freed or reused under the walk. A
discarded record also leaves its busy bit set only until its own result
passes the merge, which comes before any later wake of the same bank. An arm
that meets a walked slot while it is busy is dropped for the same reason as an
arm of a picked slot. The walked wake is behind the operation that armed it,
so it sees that operation's effect.

Pipeline
--------

Lane A counted in clock edges from the request transfer, for every bank alike:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work before it
   * - 0
     - ingress skid buffer
     - request transfer
   * - 1
     - crossbar register
     - hash, bank select, arbitration, limit lookup and rejects, slot
       pre-assignment, admission
   * - 2
     - bank input register
     - the hop to the bank
   * - 3
     - read address register
     - drives the macros' read address
   * - 4
     - operation register (``op4_q``); macro read
     - address setup to the four way macros
   * - 5
     - corrected register
     - macro clock-to-output, syndrome and correction of the four ways, merged
       with the writes of the operations three and four ahead
   * - 6
     - merge register
     - the write of the operation two ahead merged in, the wake's limit and
       headroom, each way's liveness, key equality and compare flags, key
       equality with the operation ahead, key rebuild for wakes
   * - 7
     - update register
     - the update loop
   * - 8
     - result register at the merge; macro write
     - the hop back from the bank; ECC encode of the written way
   * - 9
     - grant output register
     - FIFO
   * - 10
     - 
     - grant transfer with ``gnt_ready`` high

That is 10 cycles from request to grant, the requirement's limit. The plan
first counted 9 and kept the tenth for the ECC stage. Release 2.0 spent it on a
register for the macros' read data (edge 4) ahead of the correction at edge 5.
Release 2.1 reads one edge later, from a register that only carries the
operation (edge 3), and corrects straight from the macros' outputs, which saves
256 bits of read data in every bank (section Area and power recovery). The
macros' 218 ps clock-to-output and the decoder then share one cycle, about
760 ps at synthesis, so the wake's limit moved to the merge stage.

The wake's limit follows the VC bits of the stored tag, which do not change
while the context is live. The merge stage looks it up from the corrected
entry, with the writes of the operations three and four ahead merged in, and
from the entry of the operation two ahead, and takes the second when that
operation wrote the wake's way. Correction therefore never changes the VC
that the limit came from, and a wake is never re-armed for it.

Forwarding
~~~~~~~~~~

An operation reads its set at edge 4 and the operation ahead of it by ``k``
cycles writes at its own edge 8, which is edge ``8 - k`` of the reader. The
read sees that write only when ``8 - k < 4``. At ``k = 4`` the read and the write
fall on one edge, and a 1R1W macro gives undefined bits for that word, so it
counts as unseen too. Each bank therefore keeps the results of the operations
up to four ahead:

* ``k = 1`` is still in the loop when the reader is at edge 6. Its result is
  forwarded straight from the update register into the reader's loop.
* ``k = 2`` to ``4`` are the update register and one history register, each
  holding the set, the way and the unencoded entry it wrote. The corrected stage
  (edge 5) replaces a way's value with the younger of ``k = 3`` and ``4`` that
  wrote it, and the merge stage (edge 6) with ``k = 2``. A forwarded way's ECC
  flags are ignored, so a colliding read never raises a false error.

For example, two returns to one context a cycle apart are ``k = 1`` apart. When
the second is at edge 6, the first sits in the update register, and the loop
takes its entry in place of the way's merged one. A request three operations
behind a return to the same set reads the word while the return is in the
update register, so the corrected stage merges the return's entry from there.

The loop sees the operation ahead only through fix-ups of four-bit vectors. The
merge stage hands it a hit vector (live ways whose tag equals the key's), a free
vector (dead ways), the four entries, and whether the key equals the key of the
operation ahead. If that operation wrote the same set, the loop sets the hit bit
of its way from the key equality and its liveness after the write, and the free
bit from its liveness. It then takes the hit way if there is one, and the
lowest free way only on a miss, selects the entry (the forwarded one for that
way), adds or subtracts the amount, compares against the limit and builds the
result. The key equality for an operation ahead that is a wake compares with
the key rebuilt from the wake's stored tag at its merge stage, since a wake
carries no key of its own. Two misses to one set in a row thus
take different ways, and a way that a return has just freed can be reused at
once.

Result and writes
~~~~~~~~~~~~~~~~~

The update register holds the new entry, its way, whether it was written, the
grant-port response if there is one, the slot to arm, the slot to free, the
record to write and the link to write, and the events for the statistics. At
edge 8 the bank writes the entry with its check bits into the way's macro (with
the ECC injection flip, when one is armed for the bank), and the merge latches
the result.

Crossbar, credits and admission
-------------------------------

Lane A issues an operation only with a credit for the grant FIFO. The crossbar
counts 16 credits, takes one for every request and wake, and gets it back when
the FIFO sends a response or when the merge finds that the operation made none
(a queued request, a wake that did not fit, was re-armed or was discarded). The round trip is
about ten cycles, so 16 credits keep one grant a cycle going.

An enqueue writes the new record and, when the list was not empty, the old
tail's next part. Two writes to one macro in one cycle cannot both go, so the
link write then waits in a 16-entry next-write buffer and drains in later cycles
when its macro's write port is free. The crossbar admits a request only when
the buffer's occupancy plus the requests in flight between the crossbar and the
merge is below 16, so the buffer never overflows. Returns and wakes go on while
requests are held, and the buffer drains. In the worst case every slot is in
one macro, and requests then run at about half rate.

A wake waits in a small buffer at the crossbar. It takes lane A in a cycle with
no request ready to go, or ahead of the request once 16 cycles have passed
since a wake last took the lane, so requests to other banks keep at least 15
cycles in 16. A wake also goes ahead
of a request to its own bank, unless that request has already been passed over
63 times, and then the request goes first, so it waits at most 64 cycles for
wakes. One bank takes one operation a cycle, and on a busy context a queued
request costs the bank two operations (its enqueue and its wake) where a
direct grant costs one. Serving the older wakes first lets the list drain, and
the context gets back to direct grants at one operation a cycle. The 64-cycle
bound keeps requests to a bank moving while other contexts of that bank wake
without pause. The scheduler and the walk take wakes only while the wake
buffer has room for the reads in flight.

Requests and returns keep their transfer order across the lanes. The ingress
stamps each entry with a six-bit count of cycles and tells the crossbar, one
cycle ahead and from registers, which of the two buffer heads is older. When
both heads want one bank, the older goes first. A return can also wait second
in its skid buffer, behind a return that lost its bank to lane A, and it cannot
issue before the next cycle. The crossbar then holds every request that is
younger than that return, whatever its bank, until the return reaches the head.
Without the hold a request transferred a cycle after the return could reach
their bank first. We do not compare banks for this hold, so the flag
needs no hash of the request pins and is formed from registers alone. A
request waits a cycle or two for it, and only while returns back up. The
stamps wrap at 64, so a request held 32 cycles or more can look younger than it
is, which only lets a return go first.

For example, returns R1 (bank 2) and R2 (bank 1) are transferred in
consecutive cycles, and a request Q of R2's context in the next. R1 has lost
bank 2 to older requests in lane A, so when Q reaches the request head, R1 is
still at the head of the return buffer with R2 behind it. R1 now goes in lane
B, and Q would go in lane A to bank 1 beside it, a cycle ahead of R2. Q is held
instead, R2 goes to bank 1 in the next cycle, and Q follows.

The grant port keeps ``gnt_ready`` off any FIFO logic. It only enables the
output register and a next register that is loaded ahead from the FIFO, and
chooses among pointer and count values worked out in advance. That way the
ready input, with 375 ps of its 833 ps taken outside, drives little more than a
buffer tree and the enables.

The ingress compares each request's amount with its VC limit as the request is
captured, against two local copies of the limits, and hands the crossbar the
result together with the limit that the banks will use. The limits come from
the CSR block on the east side, and a comparison against them directly would
not fit the cycle. A limit write reaches the comparison two cycles after the
register changes, long before the AHB data phase ends.

The crossbar pre-assigns the slot that the allocator offers to each request it
issues. A request that does not need its slot returns it at the merge. Frees
come only from lane A (an unused pre-assigned slot, or a wake that left its
list), so the allocator takes back at most one slot a cycle. It offers one a
cycle, rotating over the macros, which keeps consecutive enqueues in different
macros. A found slot leaves the free bitmap two edges after its search, so the
choice of the next macro leaves out the slot found in the cycle before, and
takes the macro being searched again only when it holds a second free slot.
Every search then finds a slot while one is free. With the queue of two offers
holding one in steady state, a single empty search would leave the next
request that must wait without a slot.

Rules from the protocol models
------------------------------

The two Murphi models in ``model/`` (``make model``) check credit conservation,
order within a context, no lost or repeated response, no slot leak and no
stranded list, at the smallest sizes at which requests collide. They found no
fault in the rules above. Writing them settled these points, which the design
follows:

* A wake looks at its next field before the VC limit and the fit, and a null
  next with ``pending`` of 2 or more re-arms it whatever the limit and the fit
  would give. What the order must give is that no wake leaves the list on a
  next field that it could not read, and the models fail on a bank that grants
  a wake that fits before it looks at the next field. Whether a wake that does
  not fit is re-armed as well is free, and the bank re-arms it.
* An arm that reaches the scheduler's bitmaps on the edge at which its slot's
  pick is applied is dropped, so a slot is never picked again behind its own
  wake.
* An arm can reach the scheduler after the wake that freed its slot, when two
  returns meet one waiting request. The busy bit alone drops it.
* A request rejected at the crossbar takes no slot.
* A request is decided against the limit looked up at the crossbar and a wake
  against the limit at the bank. Credit granted before a limit is lowered can
  stay above the new limit until it is returned.
* A record write takes its macro's write port first, then the head of the
  next-write buffer, then a new link write, which joins the buffer whenever the
  buffer is not empty.
* What keeps a walk safe is that it reads a record while the wake ahead of it
  is still on its way to the bank. A walk that tried a failed claim again two
  cycles later could read a slot that had just become the head.
* A claimed slot always has its predecessor still in the list, so no arm can
  meet the claim on its edge at the models' sizes. The scheduler drops such an
  arm all the same.
* The bank takes the head of either lane in the models, so the order of a
  return and a later request of its context is free there and is not checked.
  The crossbar keeps it (see Crossbar, credits and admission), and the
  testbench's return order cases check it.

Each of the models' counterexample traces, found on deliberately broken
variants (``tests/cases/model/``), is also a testbench case.

Errors
------

Both tables use SEC-DED. A single-bit error is corrected and the correct entry
is written back with the operation's own write. An operation that writes no
entry writes back the lowest corrected way that it read instead. A wake checks
only its own context's way. For the ways that an operation checks, errors in
ways that were forwarded are ignored. A double-bit error in a way that it
checks halts the tracker. The operation is rejected with status
``ECC`` (or dropped, for a return), the ingress stops taking transfers, the
scheduler stops picking, and only ``rst_n`` recovers. An uncorrectable record
halts the tracker the same way, and its wake is rejected with ``ECC``.

Registers, statistics and crossings
-----------------------------------

The AHB-Lite slave runs on ``hclk``. ``ID`` and ``SCRATCH`` live there. The VC
limits, ``CTRL``, ``ECC_INJECT`` and the counters live in the ``clk`` domain,
and every AHB access to them goes through one request and acknowledge handshake.
The fabric side holds address, data and direction stable and raises a request
level, which the ``clk`` side synchronizes in two flops before it captures the
held fields (a qualified crossing). The ``clk`` side performs the access,
captures the read data in one cycle, and answers with an acknowledge level that
the fabric side synchronizes back. A core access takes about six ``hclk``
cycles.

The ``clk`` end of the handshake is reset only by the fabric reset, synchronized
to ``clk``. It answers with a not-ready status while the core is in reset or
clearing its table, and the slave turns that into an ERROR response. Decisions
about core state are made on the ``clk`` side, never from a synchronized copy.

The AHB address phase is captured in registers that have no reset and load
whenever ``ahb_hready`` is high. An access captured while the slave is still in
reset, which happens when the master starts in the first cycle after
``hresetn`` rises, is held with ``ahb_hreadyout`` low until the synchronized
reset has ended, and then performed. Without this the address phase would be
lost, because the slave cannot refuse it.

The counters follow the epoch rules of ``doc/interface.rst``. They are gated
off outside a run. Since every core access answers ERROR while the core is in
reset or clearing, ``STATUS.READY`` only ever reads as 1. It is there for
software that polls after a reset. ``ECC_INJECT.ARMED`` is cleared only by the
injection itself or a core reset, so software cannot cancel an armed flip.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Tree
   * - ``clk``
     - 0.833 ns (5.0 ns in shift)
     - from the middle of the die, skew at most 30 ps, insertion at most 300 ps
       at the slow corner. The SRAM clock gates hang on the register tree.
   * - ``hclk``
     - 2.5 ns (5.0 ns in shift)
     - small tree over the east middle band

The ``clk`` tree is built once placement is done, and the units' fences are
removed before it. A fence closes its rows to every cell outside its group, so
with the fences in place a bank's leaf buffers stood on the fence edge, up to
50 um from their registers, and the trunk zigzagged between fence edges. The
register files' clock gates are taken off ``clk`` while the tree is built.
Each macro's pair of gates then stands beside the macro behind a buffer of its
own, on a nearby net of the ungated tree chosen by latency. The tree is evened
out on estimated wires before routing and again on extracted wires after it.
That second pass delays the early flops, so the macros aim 4 ps past the centre
of the flop latencies.

Both resets pass through ``tufa_reset_sync`` in their own domain, and
``hresetn`` also through a second one on ``clk`` for the handshake's ``clk``
end. The core reset then splits. The port handshake registers (the ingress
ready registers and the grant port's valid register) take the synchronizer's
output, and every other core register takes a copy delayed by one flop
(``core_rst_n_q``). So the ready and valid outputs are already low when the core
enters reset, and no port takes a transfer into logic that is in reset. The
split only works if the synchronized reset lasts two cycles, which the
integration notes turn into the rule for the pin. Every register uses a synchronous reset from them, because no ASAP7 scan
flop has an asynchronous one. Every clock gate is enabled while its domain's
reset is asserted, so the reset reaches gated registers.

Clock gates (``tufa_clock_gate``, an ICGx1 with its test enable on
``scan_en``) gate each bank's pipeline, the scheduler's bitmaps in 32-bit
groups, the grant FIFO, the counters outside a run, and the core registers of
the CSR block between writes. The payload stages are never gated.

In a bank, the pipeline gate clocks only the valid bits, the write flags and
the table clear. Each stage's data registers from edge 3 to the history have a
gate of their own, enabled by the valid bit of the stage ahead, so they load
only when an operation enters them and hold otherwise. These gates need no
reset term, because the data registers have no reset and nothing reads them
without a valid bit. The bank input register stays on ``clk``, since its enable
comes from the crossbar at the end of the hop.

Each register file has a gate on its read clock and one on its write clock,
inside the SRAM wrapper, enabled by that port's enable. The macro's Liberty
view charges 1.345 pJ at every edge of each clock pin whether the port is
enabled or not, so free-running clocks would cost about 6.6 mW a macro at
1.2 GHz, most of the block's power. Read data holds while the read clock is
stopped, which the RTL relies on only in the cycle after a read. In shift the
enables are low and the test enable passes the clock, so the macros see
clock edges without access, as before. The enables come from registers in
every case but the walk of the waiting table, whose read enable is decoded
from the read data register in the cycle before, so that enable path is the
one to watch at the gate.

Port delays count from the mean clock arrival at the registers, so the tree's
insertion delay cancels. What remains is a port register's skew to the mean,
its clock-to-output and the wire to its pin, so port registers stand next to
their pins.

Test
----

Every flop is a scan flop (ASAP7 SDFH, which has only QN, so chains invert).
Fifteen chains serve ``clk`` and one serves ``hclk`` (chain 15). The flow swaps
the flops after the floorplan and stitches the chains by location after the
first global placement, so that each chain ends next to its ``scan_out`` pin.
No chain ends on a synchronizer's first stage. With ``scan_en`` high the SRAM
wrappers hold read and write enables low, so the macros are not tested by scan
and their contents are not disturbed by shifting.

Scan test of the register files' paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since release 2.1 the banks correct straight from the macros' read data, so
the ECC decoders sit between a macro and the edge-5 registers, and the logic in
front of each macro (addresses, write data, write mask, enables) ends at macro
pins. A tester neither sets nor sees a macro's contents, so neither is tested
by scan capture unless the macro is taken out of the path. We considered two
ways:

* a bypass in each SRAM wrapper under a static input ``test_mode``: with it
  high, the read data is the masked write data with the read and write
  addresses and enables folded into the low 16 bits;
* capture cycles that write a macro and read it back, with the macro's model
  in the scan check. This needs a sequence of capture edges with the read
  address equal to an address written before, and every other word of the
  macro is unknown to the tester.

The bypass costs one gate in the corrected stage, and the second way costs
nothing there. We took the bypass, because every capture pattern then tests
all 40 decoders at once and observes the logic in front of the macros without
a memory model or known contents. Synthesis makes it one ``AO21`` at each
read data bit, with the macro on the AND input and the bypass word, already
gated by ``test_mode``, on the OR input. On the derivative (run record 018)
the corrected stage fell from +36.2 ps to +20.6 ps at global routing and
from +40.9 ps to +22.3 ps after the routed ECO, against release 2.1's layout
rebuilt from commit ``c8737fa``. On the signed-off layouts of release 2.2
(run record 019) the stage has +38.0 ps at 8 banks and +36.2 ps at 4 after
the ECO, while the design's worst paths are on the return and request ports
(+12.1 and +26.0 ps).

``test_mode`` is a port, held by case analysis in both modes (0 in ``func``, 1
in ``shift``), so the bypass is never timed in function and the decoders are
never timed from the macros in shift. Its tree is built like the scan
enable's: a root buffer after placement, and the placement repair with the
case lifted. The banks' write masks are tied high and have no logic, so their
tie cells are not observed.

Floorplan
---------

The die is a 3:2 rectangle with its long side north to south, sized for 62%
utilization (standard cells and macros over the core). The flow sizes it from
the synthesized netlist, counting each flop at its scan twin's size. At 4 banks
that is about 9,500 um\ :sup:`2` of cells and 6,742 um\ :sup:`2` of macros (24
x 8.36 x 33.6 um), a die of about 137 x 207 um (``runs/`` has the figures of
each run).

The macros block only M1 to M4, so the payload bus runs straight down the middle
on M5 and M7, over the two central macro columns, in a band of about 25 um. Its
first stage is a strip along the north edge and its second a strip along the
south edge, and between them the bus is plain wire with repeaters. The pins
spread over about 80 um and funnel in.

Each quadrant holds one bank: bank 0 at the north-west, 1 at the south-west, 2
at the north-east and 3 at the south-east. A bank is a 2 x 2 group of macros
that spans its half of the die. Its left column is flipped (FN, pins east) and
its right column is not (N, pins west), so all pins face the bank's own channel
of about 50 um. In the west half the left column stands at the die edge and the
right one at the centre line, and in the east half the other way round, so the
two inner columns abut at the centre line under the payload bus. Way 0 and way 1 are the north and south macros of
the west column, ways 2 and 3 those of the east column. The bank's logic is
held to a region in the channel next to the middle band, at 67% density, and
the rest of the channel is free for the units of the middle band.

The middle band between the north and south banks holds the waiting table as
two rows of facing macro pairs (macros 0 to 3 west of the centre, 4 to 7 east),
the ingress and crossbar against the west pins, the slot allocator, the grant
output, and the CSR block and statistics against the east pins. The west banks
are near the crossbar and far from the grant port, and the east banks the other
way round, so the path from crossbar to grant is about equally long for every
bank. Each hop of up to 230 um has a cycle of its own. Requests and results
cross the payload band on M4 and M6 at right angles to the bus.

The scheduler and its bitmaps sit in the north half, around the payload
stage's strip and along the north edge of the band. The band has no room for
them. Its free area is about 5,060 um\ :sup:`2`, or 3,290 um\ :sup:`2` of cells
at 65%, while the units that stand there with the scheduler need 5,764
um\ :sup:`2` (the scheduler 2,154, the waiting table's logic 912, the slot
allocator 863, the grant output 531, the crossbar 450 and the rest 854). When
trial Q held the scheduler to the band with a fence, the waiting table's logic
and the crossbar were pushed out into the strips, the band filled to only 46%
around the scheduler, and placement ended 84.5 ps short (TNS -1,352 ps, against
+42.2 ps without the fence), mostly on paths inside the scheduler and from the
waiting table into it. Left free, placement spreads the scheduler over the
north half, where its gated groups are the latest clock sinks, and the clock
tree evens them out.

Region densities are budgeted at 65% or less. Each macro input needs hold
padding (the macro's 50 ps hold, derated), so a 2 um strip along every pin wall
is kept free of logic for hold buffers. The payload bus takes nearly every M5 track
over the two central macro columns, so global routing keeps 60% of M5 back in
a 2 um strip along every pin wall. The M5 track right over the pins is blocked.
Where two neighbouring pins both climbed to it, their via pads stood too close
for the M5 end-of-line rule, and on the second spare base (trial X) detailed
routing left 17 such violations, which four rounds of rerouting did not clear.
With the track blocked, the pins leave on M4 and climb a few tracks out, and
trial Z routed with no violation.

Spare cells
~~~~~~~~~~~

The layout carries 60 groups of spare cells for metal-only changes, one at each
point of a 20 um grid of 6 columns and 10 rows over the core. A group is placed
at its grid point, or at the nearest free spot within 10 um of it, on two rows.
A kind with two or more cells has one at each end of its row, and a single cell
stands in the middle, so that the cells beyond the outer groups reach every
kind within 30 um. A group stays 2 um from the macros, 3 um from the pin-wall
strips and out of the payload strips. The write data of a macro pair runs along
the pin wall between the two macros' pins, which makes the channel in front of
a wall the most crowded place for wires. The groups are placed and fixed before
global placement, so the logic is placed round them, and repair and the clock
tree leave them alone (they are marked dont_touch).

.. list-table:: One spare group
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``DFFHQNx1``
     - 4
     - added register bit
   * - ``DFFASRHQNx1``
     - 1
     - register with a set or reset
   * - ``AOI22xp5``
     - 4
     - hold-or-load mux of an added register (QN fed back), read mux
   * - ``AO22x1``
     - 2
     - non-inverting select
   * - ``OAI22x1``
     - 4
     - read mux of a FIFO or register file, two entries a gate
   * - ``AOI21xp5``, ``OAI21xp5``
     - 1 each
     - changed condition
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 3
     - changed condition, mux trees
   * - ``XOR2xp5``
     - 1
     - parity, compare, count
   * - ``INVx2``, ``BUFx2``, ``BUFx4``
     - 2, 1, 1
     - polarity, fanout, a long new net
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - hold the group's inputs

The mix follows the changes that a late fix of this design is likely to need.
Most such fixes add or change a field of a result or response word, which
passes through lane registers and the grant FIFO, so they need a register with
a hold mux at every stage it crosses and a read mux across the FIFO's entries.
The library has no MUX2, so a hold mux is an AOI22 with the flop's QN fed back,
and a read mux is a tree of OAI22, NOR2 and NAND2. One bit added to the grant
word takes 16 flops, 17 AOI22 and AO22, 7 OAI22 and about 10 smaller gates. The
read mux sits between the FIFO's read pointer and its next register, so it must
fit in two neighbouring groups, in gates that drive a hop of 20 um. Release 1.2
had two OAI22xp5, two NAND2xp5 and two NOR2xp33 in a group, so the first metal
change (run 014) spread its read mux over five groups and missed setup by 183.5
ps. From release 1.2.1 a group has four OAI22x1, two NAND2x1 and three NOR2x1,
which add 0.61 um\ :sup:`2` to it. A changed decision in a bank or the
scheduler needs a few AOI, OAI, NAND and NOR gates, and a parity or counter fix
an XOR. The grid's pitch keeps every placed cell within about 30 um of a spare
of each kind (``make check-spares`` measures it on the final layout).

Each group has its own TIELO and TIEHI. Every gate input, every flop's data
input and every flop's clock is tied low (net ``spare_rRR_cCC_lo``), and the
set and reset inputs of the reset flop are tied high (``spare_rRR_cCC_hi``).
The outputs are left open. The spare flops are not on the clock tree, so
they load no leaf and draw no clock power while unused. A metal
change connects a flop that it uses to the nearest leaf net of the ungated
``clk`` tree, and with an explicit hold mux the flop then works like a gated
register. The spare flops are plain flops, not scan flops, so they stay out of
the scan chains, and a register that a metal change adds is not scanned.

Power
-----

The grid has rails on M1 and M2 in every row, straps on M5 and M6, and a mesh
on M8 and M9 fed at the bumps that the integration notes assume. The static
drop limit is 3% of 0.63 V at the slow corner, 18.9 mV on each rail.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Joined to the layer above by
   * - M1, M2
     - 0.018 um rails along every row
     - a V2, V3 and V4 stack where an M5 strap crosses the rail
   * - M5
     - 0.12 um VSS and VDD pair every 5.4 um; over each macro a pair every
       2.16 um, which also takes the macro's M4 supply bars
     - two long V5 cuts at each crossing with M6
   * - M6
     - 0.288 um VSS and VDD pair every 5.4 um
     - a stack of 18 V6, 18 V7 and 12 V8 cuts where an M9 strap of its net
       crosses
   * - M8
     - 1.8 um strap in the middle of the gap between two M6 pairs, nets
       alternating, so each net every 10.8 um
     - V8 arrays at a 0.114 um pitch
   * - M9
     - four 1.6 um straps under each bump column (VSS, VDD, VSS, VDD, 4 um
       apart), 21.6 um between columns
     - the bumps

The bump columns lie over the edge macro columns and over the central pair,
so every bank macro column has an M9 strap of each net over it, and its
current rises through stacks above the macro instead of running along M6.
The stacks keep to six via columns, because their M7 pads are as wide as the
via array and M7 may be at most 0.64 um wide. They use square V6 cuts. The
kit's wide V6 rule sets its long cuts 0.32 um apart, so only two columns of
them would fit, and the column limit would then hold V7 and V8 to two
columns as well. On V5 the long cuts stay. The drop analysis counts a long
cut as one cut, although the kit rates it as eight, so the V5 figures below
are pessimistic. Each macro grid keeps the core M5 straps out of the 1.4 um
strip in front of its pin wall, where no rail reaches them and the router
needs the tracks.

Budget
~~~~~~

The sign-off run adds 1.5 mW to each register file's Liberty power. On build D
(below) the grid carries 104.1 mW, 165 mA on each rail: 68.4 mW in the 24
macros and 35.7 mW in the cells. The hottest macro is a bank's way 0 at
4.48 mW (7.1 mA). Cells draw up to 9 uA/um\ :sup:`2` over 5.4 um squares, and
a clock buffer 20 to 50 uA. With the sign-off's resistances (M1
1.268, M2 0.832, M5 0.463, M6 0.380, M7 to M9 0.401 ohm a square; V1 to V3
17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3 ohm a cut) the worst element of
each layer takes this share of the 18.9 mV:

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 10 10 9 9

   * - Layer
     - Worst case
     - Budget
     - A, macro
     - A, cell
     - D, macro
     - D, cell
   * - M8, M9
     - 5.3 mA a pad on average, about twice that over a bank column; each
       net 2.7 ohm a square north to south and 2.4 east to west
     - 3
     - 14.9
     - 11.5
     - 3.7
     - 0.6
   * - V6 to V8
     - six stacks of 1.44 ohm a net over a bank macro; 7.1 mA over 0.24 ohm
     - 2
     - 4.1
     - 4.1
     - 1.0
     - 0.3
   * - M6, V5
     - 24 crossings of 5.9 ohm under a macro (0.25 ohm) and up to 4 um of
       M6 at 1.32 ohm/um to a stack
     - 3
     - 20.3
     - 8.7
     - 1.7
     - 0.5
   * - M5, V2 to V4
     - 20 ohm a rail crossing and 3.9 ohm/um of strap; clock buffers
       bunched at the macro pin walls
     - 4
     - 1.5
     - 6.4
     - 1.3
     - 4.4
   * - M1, M2
     - 28 ohm/um of rail; a row end at a macro is fed from one side over up
       to 5.3 um, and a 30 uA buffer there takes 4 mV
     - 5
     - 0.0
     - 0.4
     - 0.0
     - 6.1
   * - Total
     - 1.9 mV of margin, since power moves with placement
     - 17
     - 40.8
     - 31.1
     - 7.7
     - 11.9

All figures are in mV. Each measured share is what the worst drop loses when
that layer and those above it are made ideal, in our rerun of the ir check's
own solver with its resistances and sources. The four points are build A's
worst VDD point (a bank macro at the east edge, 14 um from the nearest VDD
strap on M9) and worst VSS point (a hold buffer in the payload strip at the
north edge), build D's worst macro (a west-edge bank macro on VSS, whose bump
pads join only one VSS strap) and its worst point overall (a clock buffer at
the pin wall of a central bank column, on VDD). In build D the cells at the
pin walls take about 1.5 mV more than their share, while the layers above
them stay far below theirs.

.. list-table::
   :header-rows: 1

   * - Build
     - Grid
     - VDD
     - VSS
   * - A
     - 0.6 um M9 straps at the 25 um bumps, the grid before this one
     - 6.48% (40.8 mV), bank macro at the east edge
     - 4.94% (31.1 mV), payload strip at the north edge
   * - D
     - this grid
     - 1.89% (11.9 mV), clock buffer at (58.8, 30.0)
     - 1.36% (8.6 mV), clock buffer at (80.2, 202.5)

Both builds are of commit ``5f4fb4a``, which gates the register files'
clocks, in the grid worktree, with ``make gds NUM_CORES=4`` and then
``signoff run --only ir``. The gated netlist is larger, so the flow sized
their die at 139.320 x 209.520 um. At the frozen outline of 137.808 x
207.360 um (``CORE_UTILIZATION=63.4`` on make's command line) detailed
routing left violations at the pin walls of the central macro columns with
either grid, 10 with the old one (build B) and 18 with this one (build C), so
no sign-off ran there. Our rerun of the solver gave build C 1.44% on VDD and
1.52% on VSS.

On build D the router left no violations, and global routing kept 1,288 gcell
edges over their adjusted capacity (925 in build A) but none over their
tracks. The sign-off's routing, drc (on 59 of the 294 windows), lvs, grid and
macros checks passed on it.

The cells' share is now the larger one. Halving the M5 pitch would bring
build D to about 1.1% and 1.2% in our rerun, but it doubles the grid's share
of the M5 tracks, and the budget does not need it.

Eight-bank derivative
---------------------

``tufa_crt8`` is the same RTL at ``NUM_BANKS`` = 8: 32 context macros (8 banks of
4 ways, 4,096 contexts) and the same 8 waiting-table macros, 40
``fakeregfile_128x64`` in all. It keeps the ports, clocks, modes, scan, clock
gates, payload stages, layers and budgets of ``tufa_crt``. The define
``TUFA_CRT8`` names the top ``tufa_crt8`` and sets the bank count in the RTL and
in the testbench's reference model, so every register and instance below the
top keeps its name at both bank counts, and the constraints, crossings and
flow scripts serve both levels. Its design description is ``design8.json``,
its sign-off configuration ``signoff/tufa_crt8.toml``, and ``make ...
LEVEL=tufa_crt8`` builds it in ``build/flow8`` with the settings of
``flow/settings.mk`` and, over them, ``flow/tufa_crt8.mk``.

Outline
~~~~~~~

Release 2.1 re-derives the outline from the recovered RTL. Its trial
synthesis at full size (run 031, commit ``106f9d5``) gave 95,310 cells, 18,165
of them registers, and 13,000 um\ :sup:`2` of standard cells. Counted as run
020 was (flops at their scan twin's size, 14,324 um\ :sup:`2`, and the 40
macros' 11,236 um\ :sup:`2`), 62% utilization needs 41,225 um\ :sup:`2`. On
the grid of two sites (0.108 um) by eight rows (2.16 um), the smallest die
with that area and an aspect inside 1.49 to 1.51 is 165.996 x 248.400 um
(3,074 sites by 920 rows), 41,233 um\ :sup:`2`, 62.0% utilization, aspect
1.496. The outline is fixed at these numbers in ``flow/tufa_crt8.mk``, and the
floorplan check fails on any other. The bump columns stay centred on the die,
7.40 um in from each side.

Release 2.0's outline came from run 020 (commit ``97cbee2``): 104,097 cells,
23,636 registers and 16,572 um\ :sup:`2` counted the same way, which gave
173.124 x 259.200 um.

The requirements estimate about 80,000 placed cells at 8 banks. The
recovered netlist has 95,310 cells, 19% more, and the layout adds spares,
hold and repair buffers and the clock tree: release 2.1's final layout has
116,529 placed cells (run 035), 46% over the estimate and inside the sign-off
ceiling of 160,000 (release 2.0: 133,383). A bank is now 987
um\ :sup:`2` at synthesis, counted as above (1,268 in release 2.0), against
the architecture's estimate of 750 to 900, and the banks take 55% of the cell
area.

Floorplan
~~~~~~~~~

The floorplan is the architecture's eight-bank one. From north to south: the
payload strip (6.48 um, as in ``tufa_crt``), two banks a quadrant, the middle
band, two banks, the payload strip. A bank is 41.50 um wide and 67.2 um high
(43.28 um in release 2.0).
Banks 0 and 1 are at the north-west, 2 and 3 at the south-west, 4 and 5 at the
north-east and 6 and 7 at the south-east, the first of each pair to the west.
Each bank's flipped column faces its unflipped one across a channel of 24.8 um,
and the columns of neighbouring banks stand back to back, so the die edges and
the centre line each have a column against them. The payload bus runs over the
two central columns on M5 and M7, as in ``tufa_crt``.

The bank's logic is held to a region in its channel at 67% density. The channel
leaves 17.8 um of rows between the two 2 um pin-wall strips, so a region of
about 1,490 um\ :sup:`2` (987 to 1,006 um\ :sup:`2` of logic at synthesis)
runs about 84 um from the bank's far end and reaches 16.0 to 17.6 um into the
middle band. The middle band is 101.0 um high, and the waiting table's row
(33.6 um) sits in its middle with 33.7 um left on each side, so the mouths
stop about 16 um short of the row. The floorplan script derives all of these
from the die and the units' synthesized areas, and ``floorplan.txt`` in the
build folder lists them.

The band's free area, after the waiting table, its pin walls and the eight
bank mouths, is about 10,800 um\ :sup:`2`, or 7,000 um\ :sup:`2` of cells at 65%.
The units that stand there need 5,840 um\ :sup:`2` before buffers: the
scheduler 2,151, the waiting table's logic 913, the slot allocator 865, the
grant output 544, the crossbar 451, statistics 309, ingress 269, the CSR block
216 and the merge 122. So unlike ``tufa_crt``, the band may hold the scheduler.
Left free, as in ``tufa_crt``, the placer puts the scheduler in one block across
the north half of the band, which then reaches 64.2% (run 021). A fence there
would leave it less room than that, so the scheduler stays free.

What ``tufa_crt`` taught is kept: the 2 um pin-wall strips kept free for hold
buffers, the M5 track over every macro pin wall blocked for the router, global
routing's 60% M5 reserve along the walls, every region at 65% or less, and the
macro clock taps ahead of their neighbour flops.

Hops and latency
~~~~~~~~~~~~~~~~

The latency stays 10 cycles from request to grant in every bank, with the
pipeline of section Pipeline and one cycle for each hop. The die is 35 um wider
and 52 um taller than ``tufa_crt``'s, and the farthest banks (5 at the
north-east and 7 at the south-east, at the east edge) lie furthest from the
crossbar at the west pins. The grant output sits at the east pins, so the
bank-to-grant distance shrinks for them, and bank 0 and 2 at the west edge have
the longest path to the grant output instead. The planned distances are
between register centres, with the merge in the middle of the band:

.. list-table::
   :header-rows: 1

   * - Hop
     - ``tufa_crt`` (run 016)
     - ``tufa_crt8`` planned
     - Expected slack
   * - crossbar to bank input
     - 153 um, 520 ps, +208 ps
     - up to 215 um
     - about +110 ps
   * - bank result to merge
     - 564 ps, +190 ps
     - up to 140 um
     - about +130 ps
   * - merge to grant output
     - 590 ps, +146 ps
     - up to 90 um
     - about +100 ps
   * - merge to scheduler
     - 309 ps, +436 ps
     - up to 120 um
     - about +350 ps
   * - payload stage to stage
     - about 200 um
     - 253 um
     - +222 ps at the review's trial placement
   * - VC limits in the CSR block to a bank's merge stage (release 2.1)
     - not a hop before release 2.1
     - up to 170 um
     - +47.1 ps (bank 6) to +88.7 ps (bank 7) on run 032's routed layout

The expected slacks add 1.5 ps a micrometre of buffered wire at the slow corner
to the ``tufa_crt`` figures. Since release 2.1 the wake's limit comes straight
from the CSR block's registers into each bank's merge stage, where the path
ends at a way's fit flag after the limit select and the headroom subtract. Every hop of the request's path is under the
architecture's 230 um for a cycle, so no stage is added and the margin stays at
zero cycles. The payload bus's hop between its strips is longer, but it is
plain wire with repeaters from register to register, and its cycle has the
slack. The
farthest-bank check finds the bank farthest from the crossbar and reports each
hop's worst path, on the placed database first and on the final one at
sign-off. In run 021 that is bank 7, 239 um from the crossbar, with +125.3 ps
to the bank, +139.5 ps back to the merge and +97.9 ps to the grant output
(``runs/014-eight-bank-derivative.rst``).

Spares and power
~~~~~~~~~~~~~~~~

Spare groups follow the ``tufa_crt`` scheme on the same 20 um grid, with the
same mix, out of the scan chains and with tied inputs, and ``make
check-spares`` holds every placed cell within 30 um of each kind. Release
2.0's outline held 84 groups where macros and strips leave room. Release
2.1's holds 88, and every placed cell lies within 23.9 um of each kind (run
035).

The grid keeps the ``tufa_crt`` structure (rails on M1 and M2, straps on M5 and
M6, the M8 and M9 mesh on the assumed 21.6 um bumps centred on the block), with
16 more macros at 1.5 mW. Its straps are set from the drop map of the first
routed build against the 3% limit on each rail. On release 2.1's smaller die
the same straps, with the bumps and feed points written again for it, give
1.22% on the worst rail (run 035), against 1.43% in release 2.0.

Clock tree
~~~~~~~~~~

The tree is built as for ``tufa_crt``, with one addition: a clock gate whose
registers spread wide is copied before the tree is built. At 8 banks a
scheduler group's 69 registers lie anywhere over about 100 by 75 um, or 25 by
150 um, of the band's north half, since each bit stands near the bank that sets
it, and a bank pipeline's 1,654 registers run 100 um along its channel. The
tree behind such a gate needed three levels of its own, and those registers
were the latest of the tree: in run 022 our clock tree check read 31.4 ps of
skew and 303.1 ps of insertion against 30 and 300. The flow now halves each
gate's registers along the longer side of their box until no side is longer
than 40 um (``CTS_GATE_SPAN``, set in ``flow/tufa_crt8.mk``; at least 8
registers a patch), and gives each patch a copy of the gate, with the gate's
own clock, enable and test enable, at the centre of its registers. The tree
then reaches each copy as it reaches a register. ``tufa_crt`` keeps
``CTS_GATE_SPAN`` at 0, which copies nothing, so its flow is unchanged. The
copies cost setup on the routed layout, so the derivative's ECO stage repairs
to a 20 ps margin (``ECO_SETUP_MARGIN``) in place of 5. The trials are in
``runs/015-clock-gate-copies-at-eight-banks.rst``.

Release 2.1 has six more gates in every bank, one for each stage's data, and
with them the copies did harm: the tree builder reached 43 ps of skew with
them, and our check read 23.7 ps on the routed layout without them (trials AJ
and AK of ``runs/017-area-and-power-recovery.rst``). The derivative therefore
copies no gate. The scheduler's groups are still the latest sinks, since they
spread over the band's free rows, but a smaller die and shorter bank trees
keep them within 22 ps of the earliest registers. At 4 banks the gates stay
whole too, but each is moved to the centre of its registers before the tree
is built (``CTS_GATE_SPAN`` at 1,000 um, more than any spread, in
``flow/tufa_crt.mk``). Left where the placer put it, one scheduler group's
gate stood 50 um from some of its registers, and the check read 37.0 ps
(run 033).

Area and power recovery
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 keeps the function of release 2.0 and takes area and power out of
the banks, which held 62% of the cell area. Run 026 of ``tufa_crt8`` had
19,372.5 um\ :sup:`2` of standard cells and 148.4 mW, and a bank held 1,862
registers (``runs/016-area-and-power-by-unit.rst``). Of the 148.4 mW, 60 mW is
the 1.5 mW that sign-off adds to each of the 40 macros and 36.5 mW the macros'
own clock and pin power, which the function needs: every request and return
reads the four ways of its set, and one way is written. The rest, 51.9 mW, is
in the cells: 13.6 mW in the clock tree, 24.7 mW in registers and 13.7 mW in
logic. The bank's pipeline gate was open in 88% of the workload's cycles,
because an operation enters each bank every fourth cycle and the gate stays
open while any of its seven stages is busy. So every bank register was
clocked in most cycles, though each stage held an operation in about one in
four.

The changes, with the registers they remove at 8 banks:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Change
     - Registers
     - Why the function stays
   * - Read at edge 4 from a register that carries the operation, and correct
       straight from the macros' outputs (no ``raw4_q``, ``collided4_q``,
       ``history_q[2]``)
     - -2,584
     - The edge of the write (8) and the latency are unchanged. The read now
       misses the writes of four operations ahead instead of five, and those
       four are forwarded (section Forwarding), so no stale word reaches the
       loop. Every way read is still checked and corrected.
   * - Keep only each way's entry and flags in ``view_q``, and form the sums in
       the update stage beside the target choice
     - -1,408
     - The flags that steer the loop stay registered, so its decisions keep
       their timing. The sums are the ones the operation ahead already forms
       in the loop.
   * - Look the wake's limit up at the merge stage from the CSR block's limits
       (no ``limit_q``, ``over_limit5_q``, ``vc_changed5_q``)
     - -792
     - The limit comes from the corrected, merged entry (section Pipeline).
       A limit write reaches a wake's merge stage one cycle earlier than
       before, and the interface specification leaves free the order of a
       limit write and the operations that meet it (section Order and
       timing).
   * - Delay a request's or wake's ``rtag`` in the merge instead of carrying
       it through the six registers of every bank
     - -672
     - Every lane A result reaches the merge a fixed six edges after the
       crossbar sent its operation, since the bank pipeline never stalls.
       Lane B results (returns) never used the tag.
   * - A clock gate for each stage's data, enabled by the valid bit ahead
     - 0
     - The valid bits and write flags move out of the stage registers onto
       the bank's gate, six gates a bank are added, and every read
       of a stage register goes through a view with its valid bit, so a held
       data register is never taken for a new operation.

Together they take ``tufa_crt8``'s registers at synthesis from 23,637 to
18,165 and a bank's from 1,862 to 1,168, and the standard cells at synthesis,
counted with flops at their scan twin's size, from 16,614 to 14,324
um\ :sup:`2` (13.8%). Both figures of release 2.0 are run 026's netlist
(commit ``21ad870``); run 020, which set release 2.0's outline, was a little
smaller. The one operation a cycle on one context stays,
because the loop still forwards the operation ahead in the same cycle, and
the SEC-DED check still covers every way that an operation reads.

We expect the power to fall most. With an operation every fourth cycle, a
stage's data registers are clocked in about a quarter of the cycles instead of
88%, and 5,472 registers are gone. On run 026's figures that is about 13 mW
of the banks' 17 mW of register power and about 3 mW of the clock tree behind
the bank gates, against the 14.8 mW that the target of 133.6 mW needs.

The layout adds area of its own: in run 026, 833 um\ :sup:`2` of hold
buffers, 857 of repair buffers, 322 of spares and 99 of tie cells. Most hold
buffers sit on the scan paths from each ``QN`` to the next ``SI``, where the
placement repair's 15 ps hold margin asked for two or three buffers on paths
that sign-off passes with a few picoseconds. The flow now repairs hold to 5 ps
before routing and 4 ps after it (``HOLD_SLACK_MARGIN``, ``ECO_HOLD_MARGIN``).
The bank macros' write masks are tied high, and the placement repair gave each
of their 2,048 mask pins a tie cell of its own. The floorplan now gives each
macro one tie cell for its 64 mask pins, on a net that the repair leaves
alone. The spares and taps shrink with the outline (section Outline).

Releases from the same tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtl/`` holds the product's function at both bank counts: the ``waited`` bit,
and since the eight-bank bench found it (``runs/012-return-order.rst``) the
hold of a request behind an older second return. That fix changes the 4-bank
logic, so release 1.3, which is release 1.2.1's layers with the waited bit in
metal, cannot be proved against ``rtl/`` any more, and ``tufa_crt`` from this
tree is a new all-layer release of its own.

Release 1.3 is still built from this tree. ``eco/sources.sh`` writes, for each
earlier release that a build needs, a patch that takes a copy of ``rtl/``,
``tb/`` and ``design.json`` back to that release's sources and the checksums of
every file of the copy: ``base`` for release 1.2.1 (commit ``abb96e3``) and
``release-1.3`` for the RTL and bench that the metal change is proved against
(commit ``a62f17d``). ``make release-1.3`` builds the base layers from the
first in ``build/base/flow``, byte for byte those of release 1.2.1 (the
rebuilt netlist and final DEF equal run 016's), wires the spares on them, and
runs sign-off's frozen check against them and its equivalence against the
second. We chose patches and checksums over copies of the old sources, which
would put the RTL in the tree three times, and over reading them from the
history, which a tree exported without it could not build. The script is run
again after any change to ``rtl/`` or ``tb/``.

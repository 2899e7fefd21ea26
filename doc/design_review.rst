Tufa-CRT design review
======================

The plan was reviewed against the requirements before design work started,
and a second set of cases was raised against it later. Each row below gives
the failing case, its severity, what the design does about it, and the test or
run that covers it. Test names are the testbench runs (``test=NAME``), model
names are the Murphi models under ``model/``, and runs are the records under
``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Each context reserved a spare slot for its next waiting request, so 512
       sources with one waiting request each filled the 1,024 slots, and 1,024
       contexts holding credit capped live contexts at 1,024.
     - high
     - The entry holds a head and a tail slot. An enqueue writes the new record
       and the old tail's separately coded next field under the bit mask. One
       waiting request takes one slot, and an idle context takes none.
     - ``test=limits`` (1,024 waiting requests on 1,024 contexts; every context
       of the table live, then a request that must wait), ``tufa_pipeline``
   * - 2
     - A return armed the head while its wake was in flight, so the slot was
       picked twice and the stale wake granted a reused slot's request again.
     - high
     - A busy bit per slot, set on pick and cleared by that wake's result. Arms
       for a busy slot are dropped. Lane A and lane B results reach the
       scheduler with one fixed latency.
     - ``test=waiting``, ``test=random``, ``test=hazards`` (a pick meeting an
       arm), ``tufa_messages``, ``tufa_pipeline``
   * - 3
     - A request above its VC limit was queued on an empty context and waited
       forever, and so did a waiting head after its limit was lowered.
     - high
     - The crossbar rejects an amount above the limit. A wake above a lowered
       limit is rejected and moves the head on.
     - ``test=limits``
   * - 4
     - Back-to-back misses to one set chose the same free way a stage early.
     - high
     - The merge stage hands the loop hit and free vectors, and the loop fixes
       the bit of the way that the operation ahead wrote before it chooses.
     - ``test=limits`` (full set), ``test=hazards`` (misses behind a wake, a hit
       against a freed lower way), ``test=random``, ``tufa_pipeline``
   * - 5
     - With alternating priority on lane A, waiting traffic halved the request
       rate.
     - medium
     - Wakes take lane A in cycles with no request, and a wake that has waited
       16 cycles goes first.
     - ``test=waiting`` (rates printed as figures)
   * - 6
     - About 917 um\ :sup:`2` of bank logic stood in a 14 um channel, 97% dense.
     - high
     - The payload bus runs over the central macro columns on M5 and M7, so each
       channel grows to about 22 um, and regions are budgeted at 65% or less.
     - the floorplan check and the placement runs in ``runs/``
   * - 7
     - A double-bit error in a context stranded its waiting requests, and one
       in a waiting record was re-armed for ever.
     - high
     - An uncorrectable error halts the tracker with a status bit, rejects the
       operation that met it, and waits for ``rst_n``.
     - ``test=errors``
   * - 8
     - The fabric side accepted a write in the cycles before it saw a core
       reset, and a counter read right after a start could be torn.
     - medium
     - One request and acknowledge handshake for every core register access.
       Its ``clk`` end is reset only by the fabric reset, answers not-ready
       during a core reset or clear, and returns counter snapshots.
     - ``test=resets``, ``test=csr``
   * - 9
     - Below 8 banks the entry did not fit and the hash could not be inverted.
     - medium
     - ``NUM_BANKS`` is 4 or 8, the valid bit is dropped, and the tag width
       follows the parameter.
     - lint and elaboration at both bank counts (``make lint-banks``), and the
       testbench at both sizes
   * - 10
     - IR drop was to be checked at the typical corner.
     - medium
     - The sign-off limits set the power corner to SS.
     - sign-off ``ir``
   * - 11
     - With a 300 ps tree, a 417 ps output budget appeared to miss by 12 to
       35 ps.
     - not taken
     - Port delays count from the mean clock arrival, so the insertion delay
       cancels. Port registers stand next to their pins.
     - sign-off ``sdc`` and ``clocks``
   * - 12
     - Hold padding was missing from the area estimate.
     - low
     - The estimate includes it and room is left at the channel walls.
     - the placement runs in ``runs/``
   * - 13
     - Synchronous resets miss registers behind a disabled clock gate.
     - low
     - Every clock gate is enabled while its domain's reset is asserted.
     - ``test=resets``
   * - 14
     - The ECC stage was the tightest, at about 780 of 833 ps.
     - low
     - Correction has a stage of its own (edge 5), using the spare latency
       cycle. Latency is 10 cycles.
     - ``test=latency``, the placement runs in ``runs/``
   * - 15
     - Pre-assigned slots are held for a few cycles, so near a full table a
       request can be rejected while slots are about to return.
     - low
     - One slot is pre-assigned per request, and a request without one goes on.
       The interface states the limit of six.
     - ``test=limits``
   * - 16
     - A row of four waiting-table macros had blocked pins.
     - low
     - Each half is a row of two facing pairs.
     - the floorplan check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 17
     - A wake could not look up its VC limit, because the waiting record does
       not hold the VC and a 65th bit does not fit.
     - high
     - The VC is the top of the stored tag. The limits go to every bank, and the
       wake's limit is selected from the corrected tag in the merge stage.
       Correction got a stage of its own, and forwarding covers five operations.
     - ``test=limits`` (a lowered limit under a waiting head, per VC)
   * - 18
     - With all free slots in one macro, every enqueue wrote that macro twice and
       the next-write buffer overflowed, losing a link.
     - high
     - A request is admitted only while the buffer has room for it and for every
       request in flight. Returns and wakes go on, so the buffer drains.
     - ``test=hazards`` (eight contexts fill the table, then one queues 128
       requests into its own macro's freed slots), ``tufa_pipeline``
   * - 19
     - After one credit shortage, a busy context queues every later request and
       wakes cannot keep up, so it never returns to one operation a cycle.
     - medium
     - Closed by the change of row 22. Each wake passed the bank, merge,
       scheduler and record read before the next one was armed, so the list
       walk alone could not keep up. The rate is measured as a figure and
       meets its goal.
     - ``test=waiting`` (``recovery_ops_per_kcycle``)
   * - 20
     - A read and a write of one word on one edge gave mixed bits, which could
       raise a false uncorrectable error in either table.
     - high
     - The five operations ahead of a read are forwarded and a forwarded way's
       ECC result is ignored. In the waiting table a colliding read takes the
       next field as null and ignores its ECC result. Our macro model mixes old
       and new bits on such a read.
     - ``test=one_context``, ``test=hazards`` (reads that meet the write of the
       same word in each table), ``tufa_pipeline``
   * - 21
     - An AHB access in the first cycle after fabric reset was lost, because the
       slave's address register was still held in reset.
     - medium
     - The address phase is captured in registers without reset, and the access
       is held with ``ahb_hreadyout`` low until the slave is out of reset.
     - ``test=resets``

Review of the wake path
-----------------------

The list walk, which replaced one wake at a time to close finding 19, was
reviewed from the requirements and the changed plan alone. The reviewer
worked the recovery case, overlapping walks, limit changes and same-edge
reads through the plan cycle by cycle.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 22
     - On one busy context every queued request costs the bank two passes,
       its enqueue and its wake, and every return a third. With a request and
       a return offered every other cycle the bank needs three passes in two
       cycles, so the walk alone cannot reach one operation a cycle.
     - high
     - A wake goes ahead of a request to its own bank, unless the request has
       been passed over 63 times. The list drains and the context gets
       back to direct grants. Finding 19 is closed by the two changes together.
     - ``test=waiting`` (``recovery_ops_per_kcycle`` 1000,
       ``wake_bank_req_per_kcycle``)
   * - 23
     - A wake five behind an operation of its context reads the word on the
       edge that it is written, so the VC bits that select its limit are
       undefined.
     - high
     - No change. The RTL already takes the entry of the operation five ahead
       from the history registers in that case. The plan now says so.
     - ``test=one_context``, ``test=hazards``
   * - 24
     - A picked read that meets the link write of the same word has no rule
       outside the walk, and undefined next bits could move the head to a
       wrong slot.
     - high
     - No change. Every read is compared with the write of its edge, and a
       match takes the next field as null and ignores its check bits. The plan
       now states it for picks and walks alike.
     - ``test=hazards`` (same-word reads in the waiting table)
   * - 25
     - ``pending`` wraps to zero when one context holds all 1,024 slots.
     - high
     - No change. A context at 1,023 rejects a request that must wait with
       ``PENDING_FULL``. The plan now states it.
     - ``test=limits``
   * - 26
     - The walk runs on behind a head that did not fit, so one returned unit
       sends the rest of a long list through the bank.
     - medium
     - A wake that does not fit ends its context's walk. The waiting table
       holds the stop for two cycles, which a walk always passes.
     - ``test=hazards`` (a list of 2- and 1-unit requests with one unit
       returned at a time). The stop itself is seen only in the bank's load,
       not at the ports.
   * - 27
     - Walked wakes arriving two cycles apart, each waiting 16 cycles, would
       take one lane A cycle in two from requests.
     - medium
     - No change. The 16 cycles count from the last wake that took the lane,
       not from each wake's arrival. The plan now says so.
     - ``test=waiting`` (``wake_share_req_per_kcycle`` 937 against 15 in 16)
   * - 28
     - Arming the new head was stated only for a grant, so a wake rejected by
       a lowered limit could leave its list stranded.
     - low
     - No change in the RTL, which arms the new head after a reject too. The
       plan now states it.
     - ``test=limits``
   * - 29
     - Picks and walk claims checked the wake buffer's room separately, so
       together they could overfill it.
     - low
     - No change. One count serves both. The plan now states it, with the
       buffer's depth and order.
     - ``test=waiting`` (the wake buffer's overflow assertion)

Review of the eight-bank derivative
-----------------------------------

The plan of ``tufa_crt8`` (section Eight-bank derivative of the plan, at
commit ``e8c0969``) was reviewed by reading, together with the RTL where the
bank count enters, the constraints, the layout settings, the floorplan and
power grid scripts and the locked limits. The RTL's widths at 8 banks (bank
select, set, the 13-bit tag, the 12-bit context index, the VC taken from the
tag, the injection unit and the merge over eight results) were worked through
and gave no failing case, and the lint passes at both bank counts. Rows 30 and 32
and the grid of row 31 were then confirmed by short runs of the flow at 8 banks
on that commit, in a build folder of their own. With the spare script changed
as row 30 says, those runs went on through global routing, which left setup at
-1.5 ps before the routed repair and no gcell edge over its tracks. Detailed
routing, the drop and the bench were not run, and none of these runs is a run
record. The feed points of row 31 and all of row 33 rest on reading alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 30
     - Spare groups are placed on top of each other, so placement stops. At 8
       banks a grid point beside a pair of back-to-back macro columns (column
       3 at x = 76.6 um, column 5 at x = 116.6 um) searches into the same
       bank channel that its neighbour's group already holds, and the spare
       script does not count placed groups as obstacles. Rows 0 to 2
       and 9 to 11 give 12 overlapping pairs, and the placement check ends the
       stage on 96 overlapping cell pairs. At 4 banks the channels are about
       45 um wide and no two groups met. The grid at this outline is 8 x 12
       with 12 points skipped and 84 groups, not the 9 x 13 that the plan
       gives.
     - high
     - Add each group to the obstacles as it is placed. With that change
       alone, tried on a copy of the script, placement at 8 banks finished at
       +41.8 ps setup by its own estimate, with the spare reach at 29.2 um
       against 30 and the middle band at 63.5% west and 64.4% east. The clock
       tree then gave 22.7 ps of skew and 286.0 ps of insertion (limits 30 and
       300). Correct the grid in the plan.
     - ``make place LEVEL=tufa_crt8`` (fails now), then the spare and
       floorplan checks on the final layout, not yet run
   * - 31
     - The power grid and the drop analysis keep the 4-bank die's bumps. The
       settings of ``tufa_crt8`` leave the bump offset at 4.104 um, so the M9
       straps at 8 banks are those of the 4-bank grid continued. The east
       edge column of banks 5 and 7 (x = 164.7 to 173.1 um) lies 13.6 um
       from the nearest bump column and has only a VSS strap over it, the
       case that the 25 um grid gave at 4 banks. The sign-off configuration
       takes its feed points from the common file, and they end at
       x = 131.7 um and y = 198.1 um, so the north 61 um and the east 41 um of
       the die (the upper macros of the four north banks and the east columns
       of banks 5 and 7) have no feed point. The view check's feed-point test
       would not see it, because every old feed point still lands on a strap
       of its net.
     - high
     - Centre the bump grid on the derivative: offset 0.162 um in the
       derivative's settings gives nine columns, one over each edge column and
       each pair of back-to-back columns. Give the derivative's sign-off
       configuration its own feed points (for example twelve rows from
       y = 10.8 um), and add its pattern to the integration notes.
     - sign-off's ``ir`` check and ``make check-views`` at
       ``LEVEL=tufa_crt8``, not yet run
   * - 32
     - Two targets judge the derivative against the 4-bank outline.
       ``make check-floorplan LEVEL=tufa_crt8`` reads ``flow/settings.mk``
       alone and fails ``frozen_outline`` (die 173.124 x 259.200 um against
       137.808 x 207.360 um), so ``make signoff LEVEL=tufa_crt8`` cannot pass.
       ``make early`` always runs ``signoff/tufa_crt.toml``. CI runs no stage
       of the derivative's flow.
     - medium
     - Give the check the level's settings files and the early run the
       level's configuration, and add the derivative's flow through detailed
       routing to CI until it first routes.
     - ``make check-floorplan LEVEL=tufa_crt8`` (fails now; passes 18 of 18
       with both settings files), the early run at 8 banks, not yet run
   * - 33
     - Software and the interface specification cannot tell the two sizes
       apart. ``ID`` reads 0x5443_5201 at both, and the interface
       specification states 2,048 contexts in 512 sets with a 9-bit index.
       At 8 banks keys 0x000000 and 0x000201 share a set by the interface (the
       index fold maps bit 9 onto bit 0) but fall in different sets, so five
       such keys give no ``SET_FULL``.
     - medium
     - A version or size field in ``ID`` (or a read-only register with
       ``NUM_BANKS``), and the level-dependent figures of the interface
       specification given for both sizes.
     - ``test=csr`` and ``test=limits`` at ``LEVEL=tufa_crt8``, with the
       expected ``ID`` and set-full keys of that size, not yet run

Three smaller points came up that are not faults. The payload bus's hop from
stage to stage is 252.7 um at this outline, above the 230 um a cycle that the
plan's hop table uses, and the table leaves it out. It met with +221.9 ps at
placement, so the two-cycle crossing holds, but the table should list it. The
outline was read as 1,603 sites wide, an odd number, against the plan's rule;
on checking, the site is 0.054 um wide, so the width is 3,206 sites (1,603
site pairs) and keeps the rule. The floorplan's pin
walls, tracks and macro places passed the floorplan check on it. The middle
band's east half at 64.4% after placement leaves 0.6 points below the 65%
limit, before the clock tree and hold buffers, so the scheduler should not be
held to the band.

All four were fixed before the derivative's first layout was kept. Row 30:
each placed spare group is an obstacle to the later ones (84 groups placed, no
overlap). Row 31: the derivative's bump offset is 0.162 um and
``flow/bumps.py`` writes each level's feed points (``signoff/tufa_crt8.bumps.toml``).
Row 32: the floorplan check reads the level's settings files and the early run
its configuration, and CI runs the derivative's flow. Row 33: ``ID`` bits
11:8 hold log2 of the bank count, and the interface gives both tables. Run 021
(``runs/014-eight-bank-derivative.rst``) then passed the floorplan check, the
spare check, sign-off's ir check and the csr run at 8 banks.

Review of the recovery
----------------------

The plan of release 2.1 (sections Pipeline, Forwarding, Clocks and resets and
Area and power recovery of the plan, at commit ``e2b88c4``) was reviewed by
reading, with the requirements and the interface specification only. The
review worked the cases of a return and a request on one context 1 to 4
operations apart, an uncorrectable read in a forwarded and in a read way,
error injection on either side of the read edge, the first operations after
the table clear, scan shift and capture, and the statistics freeze, and
recomputed the outline and register counts. It found no fault in the
forwarding, the wake's limit, the valid views of held data registers, the
reset and clear, or the freeze. Rows 34 to 36 were serious.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 34
     - The corrected stage may not close. The macros' 218 ps clock-to-output,
       the decoder and the merge of two writes came to about 760 ps at
       synthesis, with ideal clocks and plain flops. The scan flops' setup, a
       fan-out of about five on each read data bit, the wire from the pin wall
       and the OCV derate are not in that figure.
     - serious
     - Timed on the placed and routed layout, with scan flops, extracted wires
       and the derates. If it fails, the raw words and their syndromes are
       registered at edge 5 and the bits are flipped at the merge stage.
     - the derivative's layout and sign-off slack (run record 017)
   * - 35
     - The derivative's floorplan in the plan is release 2.0's. Four banks of
       43.28 um are 6.26 um wider than the new die, the middle band is 103.2
       um and not 111.8, and a bank region sized for 1,268 um\ :sup:`2` of
       logic would reach into the waiting table's pin walls.
     - serious
     - The floorplan script derives the bank width, channels, regions and
       band from the die and the units' synthesized areas, so the layout
       follows the new outline. The plan's section Floorplan of the
       derivative now gives the new figures from the floorplan report.
     - ``make check-floorplan LEVEL=tufa_crt8``, run record 017
   * - 36
     - The interface specification says a flipped word is read from memory
       only by an operation that starts at least six cycles after the write.
       With the read at edge 4, an operation five cycles behind the write
       reads the macro, so a testbench written from the document would expect
       a grant where the tracker halts.
     - serious
     - The interface specification now says five. The errors run reads a
       flipped context word four and five operations after its write, in one
       bank and set. At four the read takes the forwarded entry and counts
       nothing. At five a single flip is corrected and counted, and a double
       flip is answered ECC and halts the tracker. The reference model follows
       the same distance.
     - ``test=errors`` at both levels; ``signoff run --only
       mutants,coverage,bench`` at ``5192ec7`` (run record 018) and the
       sign-off runs 038 and 039
   * - 37
     - The pipeline table had no register at edge 4, yet the corrected stage
       compares the operation's set with the writes ahead.
     - minor
     - The table names ``op4_q`` at edge 4. Its gate is enabled by the valid
       bit of edge 3.
     - reading
   * - 38
     - The ECC decoders are now driven by the macros' outputs, which scan does
       not control, so their logic is not tested by scan capture.
     - minor
     - A bypass in every SRAM wrapper under the static input ``test_mode``
       (row 41). In test mode the scan check makes the macros' read data
       unknown, and a stuck net in bank 1's decoder and one in the waiting
       table's link decoder are caught by capture. On release 2.1's netlist
       the same faults are not caught.
     - ``make check-scan`` with ``tests/cases/scan_fault_bank.mk`` and
       ``scan_fault_waitq.mk`` (CI, both levels), run records 018 and 019, on
       the layouts of runs 038 and 039
   * - 39
     - The register counts disagreed between sections, and the clock gates
       were counted as registers.
     - minor
     - The recovery table counts release 2.0 from run 026's netlist, and the
       outline section says which synthesis each figure comes from. The
       gates' row adds no register.
     - reading
   * - 40
     - The wake's limits now run from the CSR block at the east pins to the
       merge stage of the west banks, 150 to 180 um, and the hop table leaves
       that path out.
     - minor
     - The hop table lists it, with its slack from the derivative's layout.
     - run record 017

Scan test of the register files
-------------------------------

The choice between a scan bypass of the macros and capture cycles that write
and read them (the plan's section Scan test of the register files' paths) was
reviewed by reading, with the corrected stage's slack from trials AP and AQ.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 41
     - A bypass adds a gate to the corrected stage, which row 34 names as the
       derivative's most critical, while capture cycles through the macros
       need read addresses equal to written ones and leave every other word
       unknown to the tester.
     - minor
     - The bypass was chosen. It is one ``AO21`` a bit, and the derivative's
       corrected stage fell from +40.9 to +22.3 ps after the routed ECO, with
       the flow's worst path on the ports at +16.0 ps. A stronger gate
       (trial AR) gained nothing. Launching the reads earlier in the tree was
       not tried.
     - run record 018


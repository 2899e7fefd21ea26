Tufa-CRT integration notes
==========================

Tufa-CRT is delivered as one hardened block, ``tufa_crt``, for each of the
NIC's two network ports. These notes give what the chip around it must provide
and may assume. The port behaviour is in ``doc/interface.rst`` and the inside
in ``doc/plan.rst``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Scan shift
     - Ports in its domain
   * - ``clk``
     - 1.2 GHz (0.833 ns)
     - 200 MHz
     - requests, returns, grants, the payload bus, ``rst_n``, scan chains 0 to 14
   * - ``hclk``
     - 400 MHz (2.5 ns)
     - 200 MHz
     - AHB-Lite, ``hresetn``, scan chain 15

The two clocks are asynchronous to each other, and the block crosses between
them internally (one request and acknowledge handshake for register accesses,
and the reset synchronizers). The chip needs no timing between them.

Every port is registered at the block boundary, and no path runs from an input
to an output. A port's budget counts from the mean clock arrival at the block's
registers, so the chip should clock its own registers on an interface at that
arrival. The timing models state it as the clock tree path of ``clk`` and
``hclk``, and the view check takes the late path for it (figures below).

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input and output budget (func)
   * - request
     - ``clk``
     - 333 ps
   * - credit return, payload
     - ``clk``
     - 417 ps
   * - grant
     - ``clk``
     - 375 ps
   * - AHB-Lite
     - ``hclk``
     - 1.0 ns of 2.5 ns
   * - scan (shift)
     - both
     - 2.0 ns

The budget is the time outside the block, both for the maximum input and output
delay. The minimum delays are 0 ps, and the constraints add 25 ps of setup and
8 ps of hold uncertainty.

Resets
------

Each clock domain has its own reset, and either one can be asserted without the
other. Both are asynchronous at the pin and pass a two-flop synchronizer in
their own domain (``hresetn`` also a second one on ``clk``, for the ``clk`` end
of the register handshake), so the chip needs no timing for them. The
constraints only bound the wire from each pin to its first flop by one core
period.

* ``rst_n`` must be held low for at least four ``clk`` cycles. The port
  handshakes close at the third ``clk`` edge that samples it low, one edge
  ahead of the rest of the core. After the release the block clears its
  context table for 128 cycles before it raises ``req_ready`` and
  ``ret_ready``.
* ``hresetn`` must be held low for at least four ``hclk`` cycles and released on
  an ``hclk`` edge, as AHB-Lite expects. An access whose address phase ends in
  the first cycle after the release is held and then performed.

What each reset clears and what goes on through it is listed under Resets in
``doc/interface.rst``.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The logic behind each synchronizer needs its reset low on two rising edges of
its own clock. The rule of four cycles leaves room for the asynchronous pin,
because the edge nearest each end of the pulse may sample either level, and
four cycles always leave at least three clean samples.

* ``rst_n`` needs two ``clk`` edges because the grant port's valid register
  takes the reset one cycle before the rest of the core. After a single edge
  it leaves reset while the next register and the FIFO behind it still hold
  grants, and it loads one of them again. The statistics unit registers its
  inputs without a reset, so it also needs the second cycle to flush them,
  for example a halt from before the reset.
* ``hresetn`` needs two ``hclk`` edges because the AHB-Lite slave enters reset
  two edges after the pin falls. After a single edge it is still running when
  the first access after the release arrives. It takes that access, and the
  reset then drops it.

The testbench drives the shortest legal resets, four cycles of each clock, in
its ``resets`` run (with grants held in the stalled grant port, and with a
core register written in the first ``hclk`` cycle after ``hresetn``) and in
its ``errors`` run (on a halted core). The probes of ``make
bench-reset-probes``, which are outside the sign-off runs, pass at two cycles
and fail at one. When the rule is broken, the block behaves as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset seen at
     - Result
   * - One ``clk`` edge
     - The core resets and clears its table, but a grant from before the
       reset is raised on ``gnt_valid`` during the clear and sent once
       ``gnt_ready`` is high. Its transfer returns a grant credit that the
       reset has already restored, and the crossbar then counts more credits
       than the grant FIFO has entries (the RTL's own assertion stops the
       probe there). A halt from before the reset leaves
       ``STATS_FLAGS.DIRTY`` set.
   * - One ``hclk`` edge
     - ``SCRATCH`` is cleared, but an access in the first ``hclk`` cycle
       after the release is answered OKAY and not performed (the probe's
       write of ``VC_LIMIT`` 7 is lost).
   * - No edge
     - The reset is not seen at all.

The payload bus
---------------

The 560-bit receive payload bus from the port MAC to the packet buffer crosses
the block from north to south. Its two pipeline stages belong to the
neighbouring design, but they are placed in this block, in strips along the
north and south edges, and run on ``clk``. A word that the first stage samples
from ``pld_in`` at one rising edge of ``clk`` is driven on ``pld_out`` after
the next rising edge, and the packet buffer samples it at the edge after that.
The crossing therefore takes exactly two cycles. On the way there are only
buffers and the inverters that ASAP7's inverted scan flops need, and no reset
or clock gate. Between the strips the bus is plain wire with repeaters on M5 and
M7, over the block's central macro columns. Its budgets are 417 ps in and out.

The stage flops are scan flops on the block's chains, so with ``scan_en`` high
``pld_out`` carries scan data instead of the bus.

Pins and edges
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - north
     - ``pld_in[559:0]``, centred on the vertical centre line, spread over
       about 80 um
     - M7
   * - south
     - ``pld_out[559:0]`` in the same band, and ``scan_en``, ``test_mode``,
       ``scan_in[15:0]`` and ``scan_out[15:0]`` west of it
     - M7
   * - west
     - requests and returns, with ``clk`` and ``rst_n`` in the middle
     - M4
   * - east
     - grants and AHB-Lite, with ``hclk`` and ``hresetn`` in the middle
     - M4

The block routes signals on M1 to M7 and uses M8 and M9 for its supply mesh.
The supply pins are the VDD and VSS straps on M9 over the whole height of the
block, and the abstract adds the ends of the grid's M1, M2, M6 and M8 shapes at
the block edges. The abstract closes every layer from M1 to M9 over the whole
block, so the chip routes nothing across it. Routing over the block on M8 or M9
would need an abstract that blocks only the mesh, which has not been made.

Views
-----

``make views`` writes the hand-off views of the final layout under
``build/flow/views/`` and then reads them back with ``make check-views``
(``checks/views.tcl``), which prints a PASS or FAIL line for each item and
fails the target on any FAIL. Each corner's Liberty is written in a session of
its own with only that corner's libraries loaded, because with both loaded the
fast model can take the slow delays and hide hold problems at the chip.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - How it is made
     - What it is checked against
   * - ``tufa_crt.gds``
     - The final DEF merged with the cells' layouts (``make gds``). The
       register-file macros stay black boxes, to be merged with their own
       layout.
     - GDSII header and a cell named ``tufa_crt``. DRC and LVS are sign-off's,
       on the same file.
   * - ``tufa_crt.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database, in
       the slow session
     - Every pin against the netlist's ports and directions, its edge against
       the plan above and its layer (M4 on the sides, M7 north and south).
       VDD and VSS must have M9 straps and M8 shapes, and each of sign-off's
       assumed feed points (see Power) must land on an M9 shape of its net.
       M1 to M7 must be closed over the whole block.
   * - ``tufa_crt_slow.lib``, ``tufa_crt_fast.lib``
     - ``write_timing_model`` at SS or FF, with the parasitics extracted in the
       same session and ``constraints/func.sdc`` less its ``set_driving_cell``
       line, which the model would otherwise count into every arc
     - Pins against the netlist, the operating point against the corner's cell
       library (0.63 V and 100 C, 0.77 V and 0 C), every output and the clock
       tree faster at FF than at SS, and each port's setup and hold against
       its budget in ``constraints/func.sdc`` (20 ps slews, 4 fF loads, the
       chip's clock at the late tree path). Ports without arcs must be unread,
       constant, scan or reset ports.
   * - ``tufa_crt.v``
     - The final netlist without taps and fillers (``write_verilog``)
     - Its ports are the reference for the other views. The equivalence proof
       (``make equiv``) covers the routed netlist before fill.
   * - ``tufa_crt_slow.spef``, ``tufa_crt_fast.spef``
     - Extracted in each corner's session from the final database. ASAP7 has
       one set of extraction rules, so both files hold the same values.
     - Design name and the same net count in both.
   * - ``tufa_crt_func.sdc``, ``tufa_crt_shift.sdc``
     - ``write_sdc -map_hpins`` after ``constraints/func.sdc`` or ``shift.sdc``
       is read on the final layout with both corners loaded. The port delays
       then name the register nearest the mean clock arrival as their
       reference pin.
     - The SDC files that ``signoff/tufa_crt.toml`` names for the same mode,
       read the same way: clocks, uncertainty, case analysis, drivers, loads,
       derates, exceptions and every port delay, and whether it counts from the
       mean arrival.

The view check was seen to fail on a LEF with ``gnt_valid`` moved to the west
edge (``make check-views CASE=tests/cases/views_pin_moved.mk``), and on a fast
model that was a copy of the slow one.

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The views below come from run 010, ``make signoff`` on a clean checkout of
commit ``500c283``, and the view check passed every item. The least setup
margin of the slow model is 6.5 ps at ``ret_data[22]``, against the 417 ps
that the constraints leave the block. That margin depends on the ingress
registers' clock arrival against the mean, so it moves with the tree. In
release 1.0, with 52 ps of skew, the same model missed the budget by 9.1 ps.

.. list-table::
   :header-rows: 1

   * - Model
     - Setup
     - Hold
   * - SS
     - 6.5 ps at ``ret_data[22]``
     - 61.3 ps at ``pld_out[512]``
   * - FF
     - 191.8 ps at ``ret_data[10]``
     - 25.2 ps at ``pld_out[512]``

The models give the ``clk`` tree 153.8 ps at FF and 230.0 ps at SS.

The register file's typical-only view
-------------------------------------

The ``fakeregfile_128x64`` macro has a typical Liberty view only. The flow and
sign-off use it at both corners, with its delays derated by 10% each way and
its setup and hold checks by 10% more. Everything that depends on it is an
estimate:

* slack on the paths into and out of the 24 macros, inside the block, at both
  corners, and the hold padding at their inputs;
* the clock tree's balance at the macros' clock pins, and so the skew figure;
* the block's power, of which the macros' clock pins are most (1.345 pJ on
  every clock edge, about 6.6 mW a macro with free-running clocks, which the
  per-port clock gates now cut), and so the static drop.

The port timing of the models does not rest on it, because every port path
starts or ends at a flop and none passes through a macro. The Power section
below gives the figures that the block assumes (1.5 mW a macro, and 3% of static
drop on each rail at the slow corner) and the bump pattern that sign-off feeds
it from.

Scan
----

Every flop of the logic is on one of 16 scan chains, 15 on ``clk`` and chain 15
on ``hclk``. The spare flops are not.
The chip's tester drives ``scan_en`` high to shift. The chains invert, because
ASAP7's scan flop has only an inverted output. The register-file macros are not
tested by scan: with ``scan_en`` high their read and write enables are held
low.

``test_mode`` must be driven by the chip's test controller, or a test pin, high
for the whole scan test and tied low in functional mode. It is static, so it
needs no timing of its own. Both constraint modes hold it by case analysis (0 in
``func``, 1 in ``shift``), and the Liberty views carry it as an input without
arcs. With it high, each register file's read data is its masked write data with
the read and write addresses and enables folded into the low 16 bits. Capture
then loads the ECC decoders from scan flops, and scan flops observe the logic
that drives the register files' addresses, write data, write masks and enables.
The register files' contents are unknown to the tester and never reach a flop
in test mode. In functional mode ``test_mode`` high would corrupt every read,
so it must never be left floating.

Spare cells
-----------

The layout holds 60 groups of spare cells for metal-only changes, one at each
point of a 20 um grid (6 columns, 10 rows) over the core, moved at most 10 um
off the point to clear the macros, the pin-wall strips and the payload strips.
Every group has the same 29 cells, so the block holds:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - Flop
     - ``DFFHQNx1``
     - 240
   * - Flop with set and reset
     - ``DFFASRHQNx1``
     - 60
   * - AOI22, AO22, OAI22
     - ``AOI22xp5``, ``AO22x1``, ``OAI22x1``
     - 240, 120, 240
   * - AOI21, OAI21
     - ``AOI21xp5``, ``OAI21xp5``
     - 60 each
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 120, 180
   * - XOR2
     - ``XOR2xp5``
     - 60
   * - Inverter, buffers
     - ``INVx2``, ``BUFx2``, ``BUFx4``
     - 120, 60, 60
   * - Ties
     - ``TIELOx1``, ``TIEHIx1``
     - 60 each

A spare is named ``spare_rRR_cCC_KIND`` after its grid row and column (for
example ``spare_r03_c04_aoi22_1``). Its inputs, a flop's clock included, are
on the group's low tie net ``spare_rRR_cCC_lo``, and the reset flop's set and
reset on ``spare_rRR_cCC_hi``. Outputs are open. A spare is free while its
first input is still on the tie net. The spare flops are off the clock tree
and out of the scan chains. The largest distance from a placed cell to the
nearest spare of each kind is in the plan.

A metal-only change is a Tcl file in ``eco/`` that ``flow/metal_eco.tcl`` runs
on the final database of the release it changes. The file finds cells and nets
by query and connects spare pins with ``wire_pin``, ``new_net`` and
``clock_pin``, which puts a spare flop's clock on the nearest leaf of the
ungated ``clk`` tree. The stage stops if any cell was added, moved or resized,
and routes again only the nets whose pins changed. It lists the spares of each
kind still free in each area of the floorplan in ``metal/spares.txt``. The ECO's own sign-off
configuration then compares the result with the release's layout, and
equivalence is proved against the changed RTL. A change that needs a cell kind
which no nearby group has left needs new base layers.

Waiting-table sizing
--------------------

The 1,024 waiting slots hold one waiting request a cycle for a credit round
trip of up to 853 ns (the plan derives it). The chip's buffer manager should
return credit within that time under sustained waiting traffic. With a longer
round trip, requests are rejected with ``WAITQ_FULL`` and must be retried.

Power
-----

The block has one supply pair, VDD and VSS, fed from above through its M9
straps. The static drop inside the block must stay within 3% of 0.63 V
(18.9 mV) on each rail at the slow corner, with 1.5 mW added to the Liberty
power of each register file. In a hierarchy the drops of the levels add, so
the chip's own grid must keep its share of the total below what is left of
the chip's budget after this block's 3%.

The drop depends on where the supply enters, so we assume a bump pattern and
give it to the sign-off run as its sources. The chip's integrator must confirm
it or give us the real one.

.. list-table::
   :header-rows: 1

   * - Item
     - Assumed
   * - pads
     - 16 um square, on a 21.6 um grid, VDD and VSS alternating in a
       checkerboard
   * - columns
     - seven, centred at x = 4.104 um and every 21.6 um after it
   * - rows
     - nine, centred at y = 17.28 um and every 21.6 um after it, VDD in the
       first row of the first column
   * - M9 straps
     - four under each column, 1.6 um wide with their centres 4 um apart,
       VSS, VDD, VSS and VDD from west to east; the two that would lie off
       the die are left out
   * - feed points
     - five on each strap of the pad's own net, 4 um apart, inside the pad

The sources in the sign-off configuration list each feed point. The grid is
symmetric about the block's centre lines: the middle column lies on the
vertical centre line (x = 68.904 um) and the middle row on the horizontal one
(y = 103.68 um). The two outer columns straddle the west and east edges, with
3.9 um of each pad outside the block.

We chose the pitch and offset so that bumps stand over the register files.
The bank macros stand in four columns of 8.36 um: one at each die edge and a
pair of abutting columns on the vertical centre line. The edge columns are
129.4 um apart, 5.2 pitches of the 25 um grid that we assumed before, so that
grid put a bump column beside the west edge column and none over the east
one, whose macros drew their current over 14 um of M6. With 21.6 um the
distance is six pitches, and a column lies over each edge column and over the
central pair, so every bank macro column has a VDD and a VSS strap with
bumps right above it. A 21.6 um pitch is at the fine end of micro-bump
arrays, and over a block of this size it gives 63 pads. The integrator must
place the block so that its centre lines fall on lines of the bump grid.

A pad covers all four straps of its column but joins only those of its own
net, two of them, or one at an outer column where the other lies off the
die. Several points on each strap stand in for the pad's width, because a
single point on a strap reads a drop that the pad itself would not cause.

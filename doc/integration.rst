Tufa-CRT integration notes
==========================

Tufa-CRT is delivered as one hardened block, ``tufa_crt``, for each of the
NIC's two network ports. These notes give what the chip around it must provide
and may assume. The port behaviour is in ``doc/interface.rst`` and the inside
in ``doc/plan.rst``.

Views
-----

``make views`` writes the hand-off views under ``build/flow/views/``: the GDS
(with the register-file macros as black boxes, to be merged with their own
layout), the LEF abstract, a Liberty timing model for the slow, typical and fast
corners, the final netlist, SPEF for each corner, and the SDC of both modes.
The Liberty models are written from a constraint file without driving cells, so
that the chip's own drivers are not counted twice.

Pins and edges
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - ``pld_in[559:0]``, centred on the vertical centre line, spread over
       about 80 um
   * - south
     - ``pld_out[559:0]`` in the same band; ``scan_en``, ``scan_in[15:0]`` and
       ``scan_out[15:0]`` west of it
   * - west
     - requests and returns; ``clk`` and ``rst_n`` in the middle
   * - east
     - grants and AHB-Lite; ``hclk`` and ``hresetn`` in the middle

Signal pins are on M4 to M7. The block routes signals on M1 to M7 and uses M8
and M9 for its power mesh only, so the chip may route over it on M8 and above
only where it keeps clear of that mesh.

The payload bus
---------------

The 560-bit receive payload bus from the port MAC to the packet buffer crosses
the block from north to south. Its two pipeline stages belong to the
neighbouring design, but they are placed in this block, in strips along the
north and south edges, and run on ``clk``. The crossing takes exactly two
cycles. The stages are never gated or reset and carry no other function.
Between the strips the bus is plain wire with repeaters on M5 and M7, over the
block's central macro columns. Its port budgets are 417 ps in and out.

Clocks, resets and timing
-------------------------

``clk`` (1.2 GHz) and ``hclk`` (400 MHz) are asynchronous to each other. In scan
shift both run at 200 MHz. Every port is registered at the boundary, and its
budget counts from the mean clock arrival at the block's registers, so the
chip's clock tree must deliver ``clk`` at the block pin with the insertion delay
that the Liberty model states.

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

Both resets are asynchronous at the pin and are synchronized inside the block,
so they need no timing at the chip level. ``rst_n`` must be held low for at
least four ``clk`` cycles and ``hresetn`` for at least four ``hclk`` cycles.
The fabric must release ``hresetn`` on an ``hclk`` edge, as AHB-Lite
expects.

Scan
----

Every flop is on one of 16 scan chains, 15 on ``clk`` and chain 15 on ``hclk``.
The chip's tester drives ``scan_en`` high to shift. The chains invert, because
ASAP7's scan flop has only an inverted output. The register-file macros are not
tested by scan: with ``scan_en`` high their read and write enables are held
low.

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
(18.9 mV) on each rail at the slow corner, with 1.5 mW assumed for each macro.
In a hierarchy the drops of the levels add, so the chip's own grid must keep its
share of the total below what is left of the chip's budget after this block's
3%.

The drop depends on where the supply enters, so we assume a bump pattern and
give it to the sign-off run as its sources. The chip's integrator must confirm
it or give us the real one.

.. list-table::
   :header-rows: 1

   * - Item
     - Assumed
   * - pads
     - 16 um square, on a 25 um grid, VDD and VSS alternating in a
       checkerboard
   * - columns
     - centred at x = 11.7 um and every 25 um after it
   * - rows
     - centred at y = 12.5 um and every 25 um after it, VDD in the first row of
       the first column
   * - M9 straps
     - a VSS strap 4 um west and a VDD strap 4 um east of every column's centre
       line, 0.6 um wide
   * - feed points
     - five on the strap of the pad's own net, 4 um apart, inside the pad

The sources in the sign-off configuration list each feed point. We chose a fine
pattern because the block is small (about 137 um by 207 um), so a coarse bump
pitch would leave whole banks fed from one side over M9, which is thin in ASAP7.
A pad covers both straps of its column but joins only the one of its own net.
Several points a pad stand in for the pad's width, because a single point on a
thin strap reads a drop that the pad itself would not cause.

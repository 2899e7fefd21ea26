Run 014: the waited bit in metal only
=====================================

Release 1.3 makes ``gnt_data[54]`` the grant's ``waited`` flag on release
1.2's layout, with spare cells and wires alone. The RTL and testbench change is
``eco/waited.patch``, which make applies to a copy of the sources in
``build/eco/waited/src``. The layout change is ``eco/waited.tcl``, which
``flow/metal_eco.tcl`` runs on the final database of release 1.2, rebuilt from
the committed files.

The gate-level change
---------------------

The resynthesized RTL differs from release 1.2's netlist by 16 registers, all
in the grant output, and by their muxes. No register went away:

.. code-block:: text

   u_gnt_out.storage_q[0..13][54]   the FIFO's 14 entries
   u_gnt_out.next_data_q[54]        the next register
   u_gnt_out.out_data_q[54]         the output register

Bit 54 passes through the same registers, on the same selects, as bit 53, and
takes its data from the merge lane's clear-busy flop (``lane_a_q[42]``), which
every wake result sets and no request result does. So the script finds bit
53's cells by query, reads the roles of their nets (the hold and load selects
of each register's mux, the read selects of the FIFO's entries, the sources of
the output register's mux) through any buffers and inverters that repair put
in front of them, and builds bit 54 from spares on the same nets:

* each register a spare flop, its clock on the nearest leaf of the ungated
  ``clk`` tree, with an AOI22 hold-or-load mux fed back from its QN. The FIFO's
  own registers sit behind a clock gate, and the explicit hold makes the free
  clock equal to it;
* the FIFO's read mux as 7 OAI22 gates on bit 53's read selects, a NOR2 for
  the pushed bit, and a tree of 4 NOR2, 2 NAND2 and one NOR2;
* the output register's source select as an AOI22, its mux as an AO22, and an
  inverter from its QN to the buffer of the ``gnt_data[54]`` port, which had
  held the reserved bit low from a tie.

In entry 10 repair had rebuilt bit 53's write select as a gate of its own, so
the select could not be matched to bit 52's. The script then tells the data
from the select by its source, the pushed bit, which every entry shares.

The change takes 49 spares: 16 ``DFFHQNx1``, 16 ``AOI22xp5``, 7 ``OAI22xp5``,
6 ``NOR2xp33``, 2 ``NAND2xp5``, one ``AO22x1`` and one ``INVx2``, from five
groups east of the middle band's centre, 30 to 47 um from the bit-53 cells
that they copy:

.. code-block:: text

   spare_r03_c05  9 used    spare_r04_c04  2 used    spare_r04_c05 12 used
   spare_r05_c05 16 used    spare_r06_c05 10 used

Run 014
-------

Run 014 is ``make eco-signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``263565b`` with an empty build folder, at eight threads, in 56 minutes. It
rebuilt release 1.2's layout, equal to run 013's, and made the change on it.
The frozen check passed against release 1.2's final layout, and so did
equivalence with the resynthesized RTL and the RTL itself:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 131

The metal stage routed 111 nets again, with no router violation, and the
router moved 20 more. The testbench passed on the changed RTL and both
netlists, and the mutant run caught 30 of 30 in the all-modules draw and 17 of
20 in the control draw. Timing failed, and so did two of our own checks:

.. code-block:: text

   FAIL  slack        -0.18351 ns, u_gnt_out.read_q[0]/QN to spare_r06_c05_dff2/D
   FAIL  electrical   19 pins over; worst spare_r04_c04_aoi22_3/A2 0.4277 ns (at most 0.32)
   SIGNOFF FAIL tufa_crt_waited: failed: slack, electrical
   FAIL skew: 114.9 ps (limit 30), spare_r04_c05_dff3/CLK at 130.5
   FAIL inputs: build/eco/waited/flow/scan_chains.txt does not exist

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 013)
     - Run 014
   * - Setup at sign-off, SS (ps)
     - +35.3
     - -183.5
   * - Hold at sign-off, FF (ps)
     - +5.4
     - +5.4
   * - Clock skew, our check (ps)
     - 23.7
     - 114.9

The failing path is the next register's bit 54. It leaves the read pointer at
250 ps and reaches the spares' read mux at 628 ps. From there
five spare gates take 585 ps, because they stand in three groups 20 um apart
and their xp33 and xp5 drives pull those wires: the OAI22 alone takes 178 ps
into 9 fF, the first NOR2 201 ps into 5 fF. A 14-entry read mux needs 7 OAI22,
and a group has 2, so it is spread over at least four groups. This is a
finding about the spares of release 1.2: for a bit through the grant FIFO they
are too few and too weak where the FIFO's logic stands, and a base with more
AOI22 and OAI22 of x1 drive in the groups east of the middle band's centre, or
a denser grid there, would be needed. We did not build that base in this
session.

The slew misses are the flag's complement, which the lane's flop drove to 17
spare inputs over about 40 um. The skew miss is a spare flop whose clock went
to a net of the tree that drives clock gates, not flops, 115 ps ahead of the
leaves. The scan check looked for the stitching record in the change's own
build folder. The change now takes a spare BUFx4 for the flag, chooses only
nets that drive flops for a spare flop's clock, and reads the base layout's
stitching record. With those, sign-off's slack and electrical checks on the
development tree passed electrical, and slack still failed on the same path at -141 ps
(``signoff run --only slack,electrical``, not a recorded run).

Release 1.3 is not made: the change does not meet timing with these spares,
and no release run was attempted.

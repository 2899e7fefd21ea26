Scan bypass of the register files
=================================

Release 2.1 corrects straight from the macros' read data, so scan capture
could not reach the ECC decoders (design review row 38). The old scan check
hid that: it put the same random word on every macro's read data in the layout
and in the RTL, which no tester can do. This record covers the bypass under
``test_mode`` (commit ``49e5392``), the scan check that now leaves the read data
unknown (``73fb4d5`` and ``d17834b``), and the testbench cases of row 36 and
of the 4-bank control survivor 110. No sign-off run was made on these
layouts. Trials ran at 8 threads in the build folders named below.

Trials
------

AP is release 2.1 rebuilt from ``c8737fa`` through ``make final`` in a clone
of its own, the layouts of runs 034 and 035. AQ is this tree's RTL with the
bypass. AR is AQ with every bypass gate that synthesis made an ``AO21x1`` set
to its x2 twin and kept from sizing, after placement. The corrected stage is
the worst setup path from a register file into a bank's edge-5 registers or the
waiting table's walk flag, at the slow corner (``make corrected-stage``).

.. list-table::
   :header-rows: 1

   * - Trial, level
     - Cells at synthesis
     - Corrected stage, global routing (ps)
     - Corrected stage, after the ECO (ps)
     - Flow's setup, hold after the ECO (ps)
   * - AP, 8 banks
     - 95,310
     - +36.2
     - +40.9
     - +6.7, +6.0
   * - AQ, 8 banks
     - 97,064
     - +20.6
     - +22.3
     - +16.0, +9.1
   * - AR, 8 banks
     - 97,064
     - +16.1
     - +19.6
     - +18.9, +9.9
   * - AP, 4 banks
     - 68,373
     - +20.1
     - +16.1
     - +16.1, +10.2
   * - AQ, 4 banks
     - 69,915
     - +34.9
     - +41.1
     - +16.8, +9.3

At 8 banks the bypass gate sits between the macro's pin and the decoder::

    239.8  522.8 ^ g_bank[5].u_bank.g_way[2].u_ram.u_macro/rdata_out[13] (fakeregfile_128x64)
     48.2  571.0 ^ g_bank[5].u_bank._10522_/Y (AO21x1_ASAP7_75t_L)

with a slew of 72 ps into four decoder gates. The x2 gate of AR cut that
gate's delay to 37 ps, but the stage came out 3 ps worse after the ECO,
because the path moved to another bank with a slower XOR behind it, so AR
was not kept. At 4 banks the stage's worst path came out better with the
bypass, so the layout's spread between runs is as large as the gate. In every
trial the macros' read clock arrives 35 ps after the clock of the registers
behind the decoder (279.6 against 244.2 ps in AR), which the tree sets on
purpose (``CTS_MACRO_LATE``). Launching the reads earlier would buy the gate
back against the write data's 48.5 ps of setup at the macros, but it moves the
macros in the skew window and was not tried.

On AQ the derivative's floorplan check failed: the bypass grew each bank's
region into the middle band, whose west half filled to 65.7% after placement
(limit 65%) while the banks stood at 57.7 to 58.7%. AS sizes the bank regions
at 70% instead of 67% (``BANK_DENSITY`` in ``flow/tufa_crt8.mk``): the banks
came to 60.3 to 61.2% and the middle band's halves to 63.0 and 62.3%, and the
check passed. Its flow gave +9.1 ps of setup and +4.9 ps of hold after the
ECO, and the corrected stage +20.7 ps.

Scan check
----------

In test mode, with the read data unknown, the scan check passed on AQ at
both levels: at 8 banks 16 chains and 18,165 flops in 4 patterns with the fast
corner's delays (504 s), at 4 banks 13,470 flops (232 s).

The bad cases force one net stuck in the routed netlist. The net is found by
structure (``tests/cases/scan_decoder_fault.tcl``): fed by the register file's
read data, past the bypass gate, in the cone of the flag register and not of a
raw data register, one gate behind the decoder's first gates.

* Bank 1, way 2, stuck at 0, flag ``uncorrectable5_q[2]``.
* Waiting table, register file 5, stuck at 1, flag ``half_next_q[1]``, past the
  read-word multiplexer (``half_data_q[1]`` excluded).

With random patterns alone the bank fault was first caught in pattern 12 of 32
at 4 banks, and the link decoder's fault in none of four, since a random link
field almost never decodes clean and the walk flag then stays low. Every other
pattern now loads link code words into the waiting table's write registers and
sets each bank's edge-4 valid bit, as a pattern generator would. With eight
patterns:

.. list-table::
   :header-rows: 1

   * - Fault
     - 4 banks (AQ)
     - 8 banks (AR)
     - 8 banks (AS)
   * - bank 1 decoder
     - caught in patterns 3 and 5
     - caught in patterns 3 and 6
     - caught in pattern 7
   * - waiting table link decoder
     - caught in patterns 1 and 5
     - caught in pattern 3
     - caught in patterns 3, 5 and 7

At 8 banks on AS the bank fault is caught only in the last of the eight
patterns, so the margin is thin: a layout that orders the chains otherwise
gives other patterns, which CI shows.

On release 2.1's 4-bank netlist (AP, with this tree's scan check of
``d17834b`` copied beside it, eight patterns) the same rule found ``g_bank[1].u_bank._01604_`` (``XOR2x2``) and
``u_waitq._03725_``. Both runs gave the verdict of a run without a fault,
360, 1,056, 592, 1,056, 824, 1,056, 592 and 1,056 next-state bits unknown in
the eight patterns and no known bit differing, so neither fault is caught
there. The first run, with four patterns
and the check of ``73fb4d5``, printed::

    decoder of g_bank[1].u_bank.g_way[2].u_ram.u_macro: 286 nets, depth 1 to 8; fault on g_bank[1].u_bank._01604_ (driven by XOR2x2_ASAP7_75t_L g_bank[1].u_bank._07099_) stuck at 0
    FAIL capture of pattern 0: 360 next-state bits are unknown in the RTL
    FAIL capture of pattern 3: 1056 next-state bits are unknown in the RTL
    scan check (final, no delays, 97 s): FAIL

Testbench
---------

``test=errors`` reads a flipped word four and five operations after its write
at both levels, and ``test=hazards`` walks a claim that is the only event of
its slot group, for each of the 32 groups. ``signoff run --only
mutants,coverage,bench`` at ``5192ec7``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tufa_crt``
     - ``tufa_crt8``
   * - Lines, branches
     - 98.3%, 98.0%
     - 98.3%, 97.7%
   * - Mutants, all modules
     - 30 of 30
     - 30 of 30
   * - Mutants, control
     - 20 of 20 (110 caught by ``test=hazards``)
     - 20 of 20

Not done here: sign-off of either layout, the cost in placed cells, area and
power against runs 034 and 035, and the scheduler groups' clock sinks.

Run 001: trial synthesis and the bank count
===========================================

The first synthesis took the whole design at full size, with ``NUM_BANKS`` at
the planned 8 (40 macros), through the flow as far as placement. The same RTL
was then run at 4 banks (24 macros). Both ran on the RTL as it stood before the
first integration commit, with the placement scripts of that commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - 8 banks
     - 4 banks
   * - synthesized cells
     - 97,095
     - 67,496
   * - registers
     - 23,246
     - 15,797
   * - standard-cell area after synthesis (um\ :sup:`2`)
     - 13,996
     - 9,513
   * - die at 62% (um)
     - 170.96 x 257.04
     - 137.38 x 207.36
   * - placed cells, taps excluded
     - 110,251
     - 76,713
   * - worst setup slack before repair (ns)
     - -0.244
     - -0.102
   * - worst setup slack after placement repair (ns)
     - +0.019
     - +0.036
   * - SLVT cells after placement
     - 6.1%
     - 5.3%

At 8 banks each bank's logic came to about 1,130 um\ :sup:`2` against the plan's
750 to 900, and the middle band reached 62 to 63% density against the 65%
budget before any clock-tree or hold buffers.

Decision
--------

The requirements ask for about 80,000 placed cells and let the architects set
the bank count between 4 and 8 after trial synthesis. 8 banks gives 110,251
placed cells (38% over), and 4 banks gives 76,713 (4% under), so ``NUM_BANKS``
is 4. The table then holds 2,048 contexts in 16 macros, and the block has 24
macros in all. The cell count fell by 30%, as the requirements expected.

The floorplan keeps the plan's structure with one bank in each quadrant. Each
bank's two macro columns stand at the die edge and at the centre line, so the
payload bus still runs over the inner columns and the channel between them is
about 50 um wide.

Unchecked here: hold, clock tree, routing and sign-off, which later runs
cover.

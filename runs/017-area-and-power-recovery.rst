Runs 031 to 037: area and power recovery of the eight-bank tracker, release 2.1
================================================================================

Release 2.0's ``tufa_crt8`` (run 026) had 19,372.5 um\ :sup:`2` of standard
cells and 148.4 mW against targets of 16,466 um\ :sup:`2` and 133.6 mW for
this release. The unit report of run 026 (``runs/016-area-and-power-by-unit.rst``)
put 53% of the cell area in the banks, 1,862 registers in each, and showed
that each bank's pipeline gate was open in 88% of the workload's cycles. The
changes that followed are described in the plan (section Area and power
recovery) and were reviewed before the first layout (design review rows 34 to
40).

Trial synthesis
---------------

Run 031 is the trial synthesis of the recovered RTL at full size, counted as
run 020 was. It set the derivative's outline.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Registers
     - Cells with flops at scan size (um\ :sup:`2`)
     - Outline at 62% (um)
   * - run 026 (``21ad870``, release 2.0)
     - 105,202
     - 23,637
     - 16,614
     - 173.124 x 259.200 (from run 020)
   * - ``cc8d896``, bank pipeline only
     - 98,342
     - 18,853
     - 14,677
     - 166.860 x 250.560, not kept
   * - run 031 (``106f9d5``), with the tag delay line
     - 95,310
     - 18,165
     - 14,324
     - 165.996 x 248.400

The first outline was derived before the request tags left the banks. Since
that change shrinks the netlist, the outline was derived again from run 031
before any layout was kept, so the die is neither padded nor cut.

With ideal clocks at synthesis, the new corrected stage (macro read data to
``entry5_q``) had +55 ps, the merge stage +194 ps and the update loop +79 ps,
against +72, +178 and +120 ps for release 2.0's netlist. After placement the
corrected stage was the worst path, at +25.5 ps (trial AL's floorplan).

Trials
------

Each trial ran the whole flow at 8 threads in a build folder of its own. Cell
area is the standard cells of the final DEF without fillers and taps, as
sign-off counts it. Skew and insertion are our clock tree check on the final
database. Setup and hold are the ECO stage's figures on the routed layout.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cell area (um\ :sup:`2`)
     - Skew, insertion (ps)
     - Setup, hold (ps)
   * - AJ
     - ``cc8d896`` at the first outline, gate copies (40 um) and ECO setup
       margin 20 ps as in release 2.0, hold margins 5 and 4 ps
     - stopped after the tree
     - tree builder's skew 43.0
     - -10.8 after the tree
   * - AK
     - AJ without gate copies
     - 16,858.2
     - 23.7, 272.6
     - +20.8, +7.7
   * - AL
     - ``b41e9b5``: tag delay line, outline of run 031, one write-mask tie a
       macro, ECO setup margin 5 ps
     - 16,392.9
     - 21.7, 261.5
     - +6.7, +6.0
   * - AM
     - AL, with the scan chains keeping flops behind one clock gate together
       within each band
     - 16,687.5
     - 25.5, 291.8
     - +10.8, +5.5

In AJ the tree builder copied the per-stage gates as well, and the copies'
branches made the tree worse, not better, so the copies are off at both
levels. In AK, sign-off's power check on the routed layout
(``signoff run --only power,slack,clocks``) gave 126.3 mW: 36.5 mW in the
macros' own clocks and pins, 11.8 mW in registers (24.7 in run 026), 9.1 mW
in the clock tree (13.6) and 8.9 mW in logic (13.7), besides the fixed 60 mW.
Its slack check passed at every corner in both modes.

The latest sinks are still the scheduler's registers. On AK's placement the
32 groups of 69 registers each spread 38 to 81 um east to west and 8 to 105
um north to south, over the free rows of the band's west half and, for a few
bits, the free ends of the north payload strip, because the scheduler has no
region and the band is nearly full. The arms that set the bits all come from
the merge, so no single bank pulls them. Without copies the tree reached them
at up to 242 ps in AL, against 220 ps for the earliest bank registers.

AM was meant to take hold buffers off the scan paths, since 1,725 of the hold
buffer chains of AK ran from one bank stage's flop to the scan input of
another stage's. It left the hold buffers as they were (6,730 against 6,460),
and its tree and repair came out worse, so the change was not kept.

Hold repair to 5 ps before routing (15 in release 2.0) took the hold buffers
from 9,842 cells and 833 um\ :sup:`2` to 6,460 and 530 um\ :sup:`2`, and the
write-mask ties from 2,261 cells to 229.

The 4-bank level
----------------

``tufa_crt`` keeps its frozen outline. Its flow at commit ``b41e9b5`` (5
threads, trial) gave 11,923.8 um\ :sup:`2` of cells against 12,976.4 in run
025, our skew 25.8 ps and insertion 247.3 ps, and setup +5.6 ps and hold
+7.5 ps on the routed layout.

Runs 032 and 033
----------------

Both are ``make signoff SIGNOFF_ARGS=--record`` on clean checkouts of
``c5ae499`` with empty build folders and an empty ``HOME``, at 8 threads.

Run 032 (``tufa_crt8``) gave ``SIGNOFF PASS`` (28 passed, ``lock`` judged) and
every own check passed. Its layout equals trial AL's.

Run 033 (``tufa_crt``) gave ``SIGNOFF PASS`` as well, but two own checks
failed, so ``make signoff`` failed::

    FAIL liberty slow setup: least margin -3.4 ps at ret_data[18] (budget 417 ps)
    FAIL skew: 37.0 ps (limit 30), u_slot_alloc.g_group[17].free_bits_q[27]$_SDFF_PP1_/CLK
         at 214.4 to u_sched.g_group[9].busy_bits_q[22]$_SDFF_PP0_/CLK at 251.4

At 8 threads the 4-bank tree came out unlike the 5-thread trial. The latest
register, in scheduler group 9, stood 50 um from its group's gate, whose own
tree then ran back across the band behind two leaf buffers in series.
Sign-off's worst setup slack was +9.4 ps, and the slow Liberty view of the
block missed the return ports' budget by 3.4 ps.

.. list-table::
   :header-rows: 1

   * - Trial (4 banks, 8 threads)
     - Change on ``c5ae499``
     - Cell area (um\ :sup:`2`)
     - Skew, insertion (ps)
     - Setup, hold after the ECO (ps)
     - View margin (ps)
   * - run 033
     - none
     - 12,081
     - 37.0, 271.3
     - +9.4, +8.2 (sign-off)
     - -3.4
   * - AN
     - gates copied in 40 um patches, routed setup margin 15 ps
     - 12,236.0
     - 22.8, 292.1
     - +16.1, +10.3
     - +24.2
   * - AO
     - each gate moved to the centre of its registers, no copies, routed
       setup margin 15 ps
     - 12,057.9
     - 27.4, 278.5
     - +16.1, +10.2
     - +23.6

AO went into ``flow/tufa_crt.mk``. It costs less area than AN and keeps 21.5 ps
of insertion margin, against 7.9 for AN, at 2.6 ps of skew margin against 7.2.
Both levels' smaller hold margins and write-mask ties moved into their level
files, and ``flow/settings.mk`` holds release 1.2.1's values again, since
release 1.3's base layers are built from it alone.

Runs 034 and 035
----------------

Both are ``make signoff SIGNOFF_ARGS=--record`` on clean checkouts of
``c8737fa`` with empty build folders and an empty ``HOME``, at 8 threads. Each
gave ``SIGNOFF PASS`` (28 passed, ``lock`` judged) with every own check
passing. Run 035's final DEF and netlist equal run 032's byte for byte, and
run 034's layout is trial AO's.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's)
     - ``tufa_crt8``, run 026
     - ``tufa_crt8``, run 035
     - ``tufa_crt``, run 025
     - ``tufa_crt``, run 034
   * - Cell area (um\ :sup:`2`)
     - 19,372.5
     - 16,392.9 (-15.4%)
     - 12,976.4
     - 12,057.9 (-7.1%)
   * - Power (mW)
     - 148.4
     - 125.0 (-15.8%)
     - 101.5
     - 93.5 (-7.8%)
   * - Clock tree, registers, logic (mW)
     - 13.6, 24.7, 13.7
     - 8.5, 11.0, 9.0
     - not split here
     - 6.3, 10.4, 8.4
   * - Placed cells
     - 133,383
     - 116,529
     - 89,921
     - 85,842
   * - Wire (m)
     - 1.376
     - 1.104
     - 0.819
     - 0.814
   * - Skew, own (sign-off), insertion (ps)
     - 29.6 (31.9), 287.1
     - 21.7 (22.0), 261.5
     - 19.0 (21.7), 236.2
     - 27.4 (27.2), 278.5
   * - Setup, hold (ps)
     - +19.9, +14.6
     - +8.3, +5.9
     - +16.5, +12.0
     - +18.1, +10.1
   * - Drop, worst rail
     - 1.43%
     - 1.22%
     - 1.04%
     - 1.19%

The 4-bank level keeps its outline, so it gains the recovered banks but not a
smaller die, and its ECO keeps 15 ps of setup. Its power fell less, because a
4-bank bank sees an operation in every other cycle of the workload, not every
fourth.

Where the area and power of run 035 went, from ``flow/unit_report.py`` on its
final DEF, netlist and sign-off's instance power::

    python3 flow/unit_report.py build/flow8/final.def build/flow8/final.v \
        build/signoff/tufa_crt8/power/instances.tsv build/signoff/tufa_crt8/report.json unit_035.rst

.. Written by flow/unit_report.py from /work/rel35/build/flow8/final.def.

.. table:: Standard-cell area by unit

   ====================================  =======  =========  ===================  =========
   Unit                                    Cells  Registers  Area (um\ :sup:`2`)  Share (%)
   ====================================  =======  =========  ===================  =========
   u_ingress                               1,566        436                266.7        1.6
   u_xbar                                  2,735        725                445.4        2.7
   u_merge                                   873        223                149.5        0.9
   u_slot_alloc                            6,070      1,069                871.0        5.2
   u_waitq                                 5,887      1,259                915.6        5.5
   u_sched                                15,093      2,431              2,145.6       12.9
   u_gnt_out                               3,243        898                543.2        3.3
   u_stats                                 2,095        337                293.8        1.8
   u_csr                                   1,367        316                214.0        1.3
   u_payload                               2,232      1,120                469.3        2.8
   banks                                  52,223      9,344              7,966.8       48.0
   one bank on average                   6,527.9      1,168                995.8        6.0
   reset synchronizers                        12          6                  2.5        0.0
   top level                                  10          1                  1.0        0.0
   timing repair buffers                   9,693          0                709.4        4.3
   timing repair logic                     1,740          0                183.2        1.1
   hold buffers                            6,460          0                530.2        3.2
   slew buffers                              402          0                 36.2        0.2
   port buffers                            1,382          0                104.6        0.6
   clock tree buffers                        890          0                207.3        1.2
   spares                                  2,552        440                337.4        2.0
   taps                                    7,052          0                205.6        1.2
   ties                                        4          0                  0.2        0.0
   added by the layout flow               30,175        440              2,314.1       13.9
   all                                   123,581     18,605             16,598.5      100.0
   all less taps (sign-off: 16,392.906)  116,529     18,605           16,392.906
   ====================================  =======  =========  ===================  =========

.. Written by flow/unit_report.py from /work/rel35/build/flow8/final.def.

.. table:: One bank by pipeline stage, average of 8 banks

   =================  =========  ============================  ===================  =========  ===============
   Stage              Registers  Register area (um\ :sup:`2`)  Area (um\ :sup:`2`)  Share (%)  Cell power (mW)
   =================  =========  ============================  ===================  =========  ===============
   input                     76                          27.7                 36.0        3.6            0.104
   read                     152                          55.4                 62.2        6.2            0.061
   check and correct        313                         114.1                341.9       34.3            0.182
   view                     366                         133.4                254.5       25.6            0.146
   update                   167                          60.9                209.1       21.0            0.109
   history                   66                          24.1                 24.7        2.5            0.022
   limits                     0                           0.0                  0.0        0.0            0.000
   injection                 20                           7.3                  7.6        0.8            0.023
   clear                      8                           2.9                  5.0        0.5            0.009
   clock gates                0                           0.0                  5.3        0.5            0.050
   macro wrappers             0                           0.0                  6.2        0.6            0.042
   macro inputs               0                           0.0                 38.6        3.9            0.016
   bank outputs               0                           0.0                  4.6        0.5            0.005
   other                      0                           0.0                  0.0        0.0            0.000
   one bank               1,168                                              995.8      100.0            0.767
   =================  =========  ============================  ===================  =========  ===============

.. Written by flow/unit_report.py from /work/rel35/build/signoff/tufa_crt8/power/instances.tsv.

.. table:: Power by group

   ===================================  ==========  ==============================  ===============
   Group                                Power (mW)                   Sign-off (mW)  Difference (mW)
   ===================================  ==========  ==============================  ===============
   clock tree                                8.518          8.518 (clock_power_mw)            0.000
   registers                                11.021    11.021 (sequential_power_mw)            0.000
   combinational                             8.991  8.991 (combinational_power_mw)            0.000
   register files, Liberty                  36.492
   sum of the instance table                65.022
   register files, fixed (40 x 1.5 mW)      60.000
   register files, together                 96.492         96.492 (macro_power_mw)            0.000
   total                                   125.022              125.022 (power_mw)            0.000
   ===================================  ==========  ==============================  ===============

.. Written by flow/unit_report.py from /work/rel35/build/signoff/tufa_crt8/power/instances.tsv.

.. table:: Power by unit

   ========================  ==========  ===================  ==========================  =============  =========
   Unit                      Cells (mW)  Register files (mW)  Register files, fixed (mW)  Together (mW)  Share (%)
   ========================  ==========  ===================  ==========================  =============  =========
   u_ingress                      0.653                0.000                       0.000          0.653        0.5
   u_xbar                         0.911                0.000                       0.000          0.911        0.7
   u_merge                        0.361                0.000                       0.000          0.361        0.3
   u_slot_alloc                   0.391                0.000                       0.000          0.391        0.3
   u_waitq                        1.591                1.059                      12.000         14.650       11.7
   u_sched                        0.542                0.000                       0.000          0.542        0.4
   u_gnt_out                      0.977                0.000                       0.000          0.977        0.8
   u_stats                        0.377                0.000                       0.000          0.377        0.3
   u_csr                          0.158                0.000                       0.000          0.158        0.1
   u_payload                      3.420                0.000                       0.000          3.420        2.7
   banks                          6.135               35.433                      48.000         89.568       71.6
   one bank on average            0.767                4.429                       6.000         11.196        9.0
   reset synchronizers            0.005                0.000                       0.000          0.005        0.0
   top level                      0.002                0.000                       0.000          0.002        0.0
   timing repair buffers          3.037                0.000                       0.000          3.037        2.4
   timing repair logic            0.150                0.000                       0.000          0.150        0.1
   hold buffers                   0.985                0.000                       0.000          0.985        0.8
   slew buffers                   0.481                0.000                       0.000          0.481        0.4
   port buffers                   0.769                0.000                       0.000          0.769        0.6
   clock tree buffers             7.581                0.000                       0.000          7.581        6.1
   spares                         0.003                0.000                       0.000          0.003        0.0
   taps                           0.000                0.000                       0.000          0.000        0.0
   ties                           0.000                0.000                       0.000          0.000        0.0
   added by the layout flow      13.006                0.000                       0.000         13.006       10.4
   all                           28.530               36.492                      60.000        125.022      100.0
   ========================  ==========  ===================  ==========================  =============  =========

The same for run 034, area by unit only:

.. Written by flow/unit_report.py from /work/rel34/build/flow/final.def.

.. table:: Standard-cell area by unit

   ====================================  =======  =========  ===================  =========
   Unit                                    Cells  Registers  Area (um\ :sup:`2`)  Share (%)
   ====================================  =======  =========  ===================  =========
   u_ingress                               1,494        430                256.2        2.1
   u_xbar                                  2,632        709                436.4        3.6
   u_merge                                   659        223                122.7        1.0
   u_slot_alloc                            5,582      1,069                887.4        7.3
   u_waitq                                 5,785      1,258                903.8        7.4
   u_sched                                15,512      2,431              2,155.1       17.7
   u_gnt_out                               3,238        898                540.9        4.4
   u_stats                                 2,149        337                301.2        2.5
   u_csr                                   1,303        316                213.8        1.8
   u_payload                               2,172      1,120                454.3        3.7
   banks                                  26,291      4,672              3,997.7       32.8
   one bank on average                   6,572.8      1,168                999.4        8.2
   reset synchronizers                        12          6                  2.5        0.0
   top level                                  10          1                  1.0        0.0
   timing repair buffers                   6,497          0                545.8        4.5
   timing repair logic                     1,690          0                173.2        1.4
   hold buffers                            6,402          0                530.0        4.3
   slew buffers                              707          0                 71.5        0.6
   port buffers                            1,384          0                104.7        0.9
   clock tree buffers                        581          0                129.6        1.1
   spares                                  1,740        300                230.1        1.9
   taps                                    4,705          0                137.2        1.1
   ties                                        2          0                  0.1        0.0
   added by the layout flow               23,708        300              1,922.1       15.8
   all                                    90,547     13,770             12,195.1      100.0
   all less taps (sign-off: 12,057.893)   85,842     13,770           12,057.893
   ====================================  =======  =========  ===================  =========

Release runs 036 and 037
------------------------

Each is ``make views LEVEL=...`` and then ``signoff run signoff/LEVEL.toml
--release`` on a clean clone of ``0ec8d0c`` with an empty build folder and an
empty ``HOME`` (``-j 6`` for ``tufa_crt8``, run 036, and ``-j 4`` for
``tufa_crt``, run 037). The commits after ``c8737fa`` change records,
pictures and the equivalence notes only. Each figure that ``runs/signoff.csv``
records for runs 035 and 034 (34 and 33 figures) came out the same in runs
036 and 037, as did the placed cells, sign-off's skew and the drop (setup
+8.277 and +18.131 ps, hold +5.902 and +10.064 ps, 125.022 and 93.534 mW); the
DEFs were not compared byte for byte. The verdicts,
as the runs printed them::

    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS tufa_crt8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS tufa_crt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

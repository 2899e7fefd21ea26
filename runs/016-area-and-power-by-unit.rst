Runs 025 and 026: where the cell area and the power go
======================================================

Tufa-CRT's logic is split into ten units and the banks, and each bank holds its
update pipeline next to four 128x64 register files. We wanted to know which of
them the standard-cell area and the power go to, and how much the layout flow
adds on top of synthesis. Two signed-off layouts were measured, none rebuilt:
run 026 (``tufa_crt8``, 8 banks, commit ``21ad870``) and run 025 (``tufa_crt``,
4 banks, commit ``7f5d943``). For each we read the final DEF and netlist, the
cell sizes (``SIZE`` of each ``MACRO`` in the platform's LEF files) and the
sign-off's power of each instance. That power comes from the workload test
(``test=workload``) in mode ``func`` at the SS corner, with ``clk`` at 0.833 ns.

How cells are counted
---------------------

A cell belongs to the unit that is the first name of its hierarchy
(``u_sched.g_group[3]...`` is ``u_sched``, any ``g_bank[N]`` is a bank). Cells
that the layout flow adds carry no hierarchy and are sorted by name. Tie cells
are the exception. The flow names each after the cell that it ties
(``g_bank[0].u_bank.g_way[0].u_ram.u_macro_16251``), and they stay with that
unit. The register files' write masks are tied this way, 256 tie cells a bank,
and they land in the bank's macro wrappers. A register is a cell whose master
starts with ``SDFH``, ``DFF``, ``ASYNC``, ``DHL`` or ``DLL``, and a clock gate
one whose master starts with ``ICG``.

.. table:: Cells without hierarchy

   ==========================================  =====================
   Name or master                              Row
   ==========================================  =====================
   ``rebufferN``                               timing repair buffers
   ``remapN``                                  timing repair logic
   ``holdN``                                   hold buffers
   ``load_slewN``                              slew buffers
   ``inputN``, ``outputN``, ``scan_en_rootN``  port buffers
   ``clkbuf_*``                                clock tree buffers
   ``spare_*``                                 spares
   ``TAPCELL*`` master                         taps
   ``TIEHI*``, ``TIELO*`` master               ties
   anything else                               top level
   ==========================================  =====================

Inside a bank, registers and clock gates go to a pipeline stage by their name.
The rules also take the names of the bank's current RTL, where the valid and
write bits of each stage sit beside its data register. A name that no rule
takes goes to ``other``.

.. table:: Bank stages by register name

   =================  ===============================================================
   Stage              Registers and cells
   =================  ===============================================================
   input              ``op2_q``
   read               ``op3_q``, ``op4_q``, ``raw4_q``, ``collided4_q``,
                      ``op3_valid_q``, ``op4_valid_q``
   check and correct  ``op5_q``, ``op5_valid_q`` and every ``*5_q`` (``entry5_q``,
                      ``corrected5_q``, ``headroom5_q``, ``forwarded5_q``, ...)
   view               ``merge_q``, ``merge_valid_q``, ``view_q``
   update             ``update_q``, ``update_valid_q``, ``update_wrote_q``,
                      ``result_valid_q``
   history            ``history_q``, ``history_wrote_q``
   limits             ``limit_q``
   injection          ``inject_*``
   clear              ``clear_set_q``, ``clearing_q``
   clock gates        ``u_gate`` and the stage gates (``u_op3_gate`` and the like)
                      with their copies
   macro wrappers     everything under ``g_way[N]`` (read and write clock gates, ties)
   =================  ===============================================================

The bank's combinational cells have no telling names (``_08189_``). Each is
given to the stages whose registers its output reaches first. We walk forward
through logic, flow buffers included, to the first register, clock gate or
register file pin. A cell that reaches several stages has its area and power
split evenly among them. A cell of the correction that feeds both
``entry5_q`` and ``corrected5_q`` counts once for check and correct, and one
that feeds both ``update_q`` and the register files' write data counts half
for update and half for ``macro inputs``. Pins outside the bank count as
``bank outputs``.

For the power groups, the clock tree holds the cells met when walking back from
each clock pin through buffers, inverters and clock gates. On both layouts
these are the ``clkbuf_*`` cells and the clock gates and nothing else.
Registers and combinational cells are the rest, and the register files form a
group of their own.

The script stops with an error on a component line of the DEF that it cannot
read, on a master without a LEF size, and on an instance that the DEF, the
netlist and the power table do not agree on. It also checks two totals
against the sign-off report. The cell area less the taps must equal
``cell_area_um2`` to 0.1 um\ :sup:`2`, since the sign-off leaves the taps out
of its cell area as it does out of its placed cell count. The report's
``power_mw`` less the sum of the instance table must equal 1.5 mW times the
number of register files to 0.01 mW. Both layouts passed both checks.

Commands
--------

Both final DEFs have the SHA-256 that their sign-off reports list as input
(``77587289...`` for run 026, ``845aa063...`` for run 025). The tables below
are the script's output, copied unchanged. Each run took under 10 s.

.. code-block:: text

   export FLOW_HOME=/opt/orfs/flow
   python3 flow/unit_report.py /var/cache/rel26-build/flow8/final.def \
       /var/cache/rel26-build/flow8/final.v \
       /var/cache/rel26-build/signoff/tufa_crt8/power/instances.tsv \
       /var/cache/rel26-build/signoff/tufa_crt8/report.json /tmp/unit_report_026.rst
   python3 flow/unit_report.py /var/cache/rel25-build/flow/final.def \
       /var/cache/rel25-build/flow/final.v \
       /var/cache/rel25-build/signoff/full/power/instances.tsv \
       /var/cache/rel25-build/signoff/full/report.json /tmp/unit_report_025.rst

Run 026: ``tufa_crt8``
----------------------

.. Written by flow/unit_report.py from /var/cache/rel26-build/flow8/final.def.

.. table:: Standard-cell area by unit

   ====================================  =======  =========  ===================  =========
   Unit                                    Cells  Registers  Area (um\ :sup:`2`)  Share (%)
   ====================================  =======  =========  ===================  =========
   u_ingress                               1,624        436                272.4        1.4
   u_xbar                                  2,742        741                452.8        2.3
   u_merge                                   743        127                120.2        0.6
   u_slot_alloc                            6,127      1,069                885.4        4.5
   u_waitq                                 5,890      1,259                925.0        4.7
   u_sched                                15,435      2,431              2,225.0       11.4
   u_gnt_out                               3,240        898                556.5        2.8
   u_stats                                 2,269        337                313.5        1.6
   u_csr                                   1,320        316                215.9        1.1
   u_payload                               1,662      1,120                437.0        2.2
   banks                                  63,564     14,896             10,384.5       53.0
   one bank on average                   7,945.5      1,862              1,298.1        6.6
   reset synchronizers                        12          6                  2.5        0.0
   top level                                 572          1                 28.5        0.1
   timing repair buffers                  11,260          0                856.7        4.4
   timing repair logic                       818          0                 85.4        0.4
   hold buffers                            9,842          0                833.3        4.3
   slew buffers                            1,644          0                165.9        0.8
   port buffers                            1,386          0                111.1        0.6
   clock tree buffers                        795          0                178.6        0.9
   spares                                  2,436        420                322.1        1.6
   taps                                    7,252          0                211.5        1.1
   ties                                        2          0                  0.1        0.0
   added by the layout flow               35,435        420              2,764.7       14.1
   all                                   140,635     24,057             19,583.9      100.0
   all less taps (sign-off: 19,372.475)  133,383     24,057           19,372.475
   ====================================  =======  =========  ===================  =========

.. Written by flow/unit_report.py from /var/cache/rel26-build/flow8/final.def.

.. table:: One bank by pipeline stage, average of 8 banks

   =================  =========  ============================  ===================  =========  ===============
   Stage              Registers  Register area (um\ :sup:`2`)  Area (um\ :sup:`2`)  Share (%)  Cell power (mW)
   =================  =========  ============================  ===================  =========  ===============
   input                     92                          33.5                 44.1        3.4            0.125
   read                     441                         160.7                170.4       13.1            0.485
   check and correct        331                         120.6                379.0       29.2            0.423
   view                     559                         203.8                353.4       27.2            0.697
   update                   183                          66.7                184.7       14.2            0.308
   history                  132                          48.1                 50.4        3.9            0.158
   limits                    96                          35.0                 35.0        2.7            0.111
   injection                 20                           7.3                  7.6        0.6            0.023
   clear                      8                           2.9                  4.9        0.4            0.009
   clock gates                0                           0.0                  3.1        0.2            0.069
   macro wrappers             0                           0.0                 17.2        1.3            0.041
   macro inputs               0                           0.0                 40.0        3.1            0.052
   bank outputs               0                           0.0                  8.3        0.6            0.020
   other                      0                           0.0                  0.0        0.0            0.000
   one bank               1,862                                            1,298.1      100.0            2.521
   =================  =========  ============================  ===================  =========  ===============

.. Written by flow/unit_report.py from /var/cache/rel26-build/signoff/tufa_crt8/power/instances.tsv.

.. table:: Power by group

   ===================================  ==========  ===============================  ===============
   Group                                Power (mW)                    Sign-off (mW)  Difference (mW)
   ===================================  ==========  ===============================  ===============
   clock tree                               13.564          13.564 (clock_power_mw)            0.000
   registers                                24.702     24.702 (sequential_power_mw)            0.000
   combinational                            13.650  13.650 (combinational_power_mw)            0.000
   register files, Liberty                  36.485
   sum of the instance table                88.402
   register files, fixed (40 x 1.5 mW)      60.000
   register files, together                 96.485          96.485 (macro_power_mw)            0.000
   total                                   148.402               148.402 (power_mw)            0.000
   ===================================  ==========  ===============================  ===============

.. Written by flow/unit_report.py from /var/cache/rel26-build/signoff/tufa_crt8/power/instances.tsv.

.. table:: Power by unit

   ========================  ==========  ===================  ==========================  =============  =========
   Unit                      Cells (mW)  Register files (mW)  Register files, fixed (mW)  Together (mW)  Share (%)
   ========================  ==========  ===================  ==========================  =============  =========
   u_ingress                      0.643                0.000                       0.000          0.643        0.4
   u_xbar                         0.940                0.000                       0.000          0.940        0.6
   u_merge                        0.244                0.000                       0.000          0.244        0.2
   u_slot_alloc                   0.438                0.000                       0.000          0.438        0.3
   u_waitq                        1.585                1.059                      12.000         14.644        9.9
   u_sched                        0.799                0.000                       0.000          0.799        0.5
   u_gnt_out                      1.139                0.000                       0.000          1.139        0.8
   u_stats                        0.416                0.000                       0.000          0.416        0.3
   u_csr                          0.156                0.000                       0.000          0.156        0.1
   u_payload                      3.743                0.000                       0.000          3.743        2.5
   banks                         20.171               35.426                      48.000        103.597       69.8
   one bank on average            2.521                4.428                       6.000         12.950        8.7
   reset synchronizers            0.005                0.000                       0.000          0.005        0.0
   top level                      0.476                0.000                       0.000          0.476        0.3
   timing repair buffers          3.882                0.000                       0.000          3.882        2.6
   timing repair logic            0.127                0.000                       0.000          0.127        0.1
   hold buffers                   1.362                0.000                       0.000          1.362        0.9
   slew buffers                   2.919                0.000                       0.000          2.919        2.0
   port buffers                   0.905                0.000                       0.000          0.905        0.6
   clock tree buffers            11.964                0.000                       0.000         11.964        8.1
   spares                         0.003                0.000                       0.000          0.003        0.0
   taps                           0.000                0.000                       0.000          0.000        0.0
   ties                           0.000                0.000                       0.000          0.000        0.0
   added by the layout flow      21.162                0.000                       0.000         21.162       14.3
   all                           51.917               36.485                      60.000        148.402      100.0
   ========================  ==========  ===================  ==========================  =============  =========

Run 025: ``tufa_crt``
---------------------

.. Written by flow/unit_report.py from /var/cache/rel25-build/flow/final.def.

.. table:: Standard-cell area by unit

   ====================================  =======  =========  ===================  =========
   Unit                                    Cells  Registers  Area (um\ :sup:`2`)  Share (%)
   ====================================  =======  =========  ===================  =========
   u_ingress                               1,569        430                266.5        2.0
   u_xbar                                  2,712        725                441.7        3.4
   u_merge                                   500        127                 87.4        0.7
   u_slot_alloc                            5,669      1,069                880.8        6.7
   u_waitq                                 5,805      1,258                907.3        6.9
   u_sched                                14,860      2,431              2,129.1       16.2
   u_gnt_out                               3,256        898                542.1        4.1
   u_stats                                 2,239        337                304.3        2.3
   u_csr                                   1,292        316                213.4        1.6
   u_payload                               2,131      1,120                455.3        3.5
   banks                                  31,502      7,448              5,148.1       39.3
   one bank on average                   7,875.5      1,862              1,287.0        9.8
   reset synchronizers                        12          6                  2.5        0.0
   top level                                  10          1                  1.0        0.0
   timing repair buffers                   7,583          0                507.9        3.9
   timing repair logic                       901          0                 93.7        0.7
   hold buffers                            6,064          0                499.6        3.8
   slew buffers                              127          0                 10.2        0.1
   port buffers                            1,353          0                110.6        0.8
   clock tree buffers                        594          0                144.8        1.1
   spares                                  1,740        300                230.1        1.8
   taps                                    4,705          0                137.2        1.0
   ties                                        2          0                  0.1        0.0
   added by the layout flow               23,069        300              1,734.1       13.2
   all                                    94,626     16,466             13,113.6      100.0
   all less taps (sign-off: 12,976.390)   89,921     16,466           12,976.390
   ====================================  =======  =========  ===================  =========

.. Written by flow/unit_report.py from /var/cache/rel25-build/flow/final.def.

.. table:: One bank by pipeline stage, average of 4 banks

   =================  =========  ============================  ===================  =========  ===============
   Stage              Registers  Register area (um\ :sup:`2`)  Area (um\ :sup:`2`)  Share (%)  Cell power (mW)
   =================  =========  ============================  ===================  =========  ===============
   input                     92                          33.5                 44.3        3.4            0.147
   read                     441                         160.7                170.2       13.2            0.510
   check and correct        331                         120.6                376.0       29.2            0.454
   view                     559                         203.8                352.2       27.4            0.735
   update                   183                          66.7                182.2       14.2            0.409
   history                  132                          48.1                 50.3        3.9            0.186
   limits                    96                          35.0                 35.0        2.7            0.111
   injection                 20                           7.3                  7.6        0.6            0.023
   clear                      8                           2.9                  4.9        0.4            0.009
   clock gates                0                           0.0                  1.1        0.1            0.014
   macro wrappers             0                           0.0                 17.2        1.3            0.061
   macro inputs               0                           0.0                 40.9        3.2            0.110
   bank outputs               0                           0.0                  5.3        0.4            0.014
   other                      0                           0.0                  0.0        0.0            0.000
   one bank               1,862                                            1,287.0      100.0            2.783
   =================  =========  ============================  ===================  =========  ===============

.. Written by flow/unit_report.py from /var/cache/rel25-build/signoff/full/power/instances.tsv.

.. table:: Power by group

   ===================================  ==========  ==============================  ===============
   Group                                Power (mW)                   Sign-off (mW)  Difference (mW)
   ===================================  ==========  ==============================  ===============
   clock tree                                7.957          7.957 (clock_power_mw)            0.000
   registers                                16.209    16.209 (sequential_power_mw)            0.000
   combinational                             8.862  8.862 (combinational_power_mw)            0.000
   register files, Liberty                  32.442
   sum of the instance table                65.470
   register files, fixed (24 x 1.5 mW)      36.000
   register files, together                 68.442         68.442 (macro_power_mw)            0.000
   total                                   101.470              101.470 (power_mw)            0.000
   ===================================  ==========  ==============================  ===============

.. Written by flow/unit_report.py from /var/cache/rel25-build/signoff/full/power/instances.tsv.

.. table:: Power by unit

   ========================  ==========  ===================  ==========================  =============  =========
   Unit                      Cells (mW)  Register files (mW)  Register files, fixed (mW)  Together (mW)  Share (%)
   ========================  ==========  ===================  ==========================  =============  =========
   u_ingress                      0.655                0.000                       0.000          0.655        0.6
   u_xbar                         0.924                0.000                       0.000          0.924        0.9
   u_merge                        0.235                0.000                       0.000          0.235        0.2
   u_slot_alloc                   0.400                0.000                       0.000          0.400        0.4
   u_waitq                        1.583                1.059                      12.000         14.642       14.4
   u_sched                        0.535                0.000                       0.000          0.535        0.5
   u_gnt_out                      0.976                0.000                       0.000          0.976        1.0
   u_stats                        0.382                0.000                       0.000          0.382        0.4
   u_csr                          0.156                0.000                       0.000          0.156        0.2
   u_payload                      3.250                0.000                       0.000          3.250        3.2
   banks                         11.131               31.383                      24.000         66.514       65.6
   one bank on average            2.783                7.846                       6.000         16.628       16.4
   reset synchronizers            0.005                0.000                       0.000          0.005        0.0
   top level                      0.002                0.000                       0.000          0.002        0.0
   timing repair buffers          2.985                0.000                       0.000          2.985        2.9
   timing repair logic            0.162                0.000                       0.000          0.162        0.2
   hold buffers                   1.041                0.000                       0.000          1.041        1.0
   slew buffers                   0.160                0.000                       0.000          0.160        0.2
   port buffers                   1.026                0.000                       0.000          1.026        1.0
   clock tree buffers             7.417                0.000                       0.000          7.417        7.3
   spares                         0.002                0.000                       0.000          0.002        0.0
   taps                           0.000                0.000                       0.000          0.000        0.0
   ties                           0.000                0.000                       0.000          0.000        0.0
   added by the layout flow      12.793                0.000                       0.000         12.793       12.6
   all                           33.028               32.442                      36.000        101.470      100.0
   ========================  ==========  ===================  ==========================  =============  =========

Where the area goes
-------------------

The banks take 53.0% of the standard-cell area at 8 banks (10,384.5 of
19,583.9 um\ :sup:`2`) and 39.3% at 4. A bank is the same at both levels,
1,862 registers and 1,298 um\ :sup:`2` at 8 banks against 1,287 at 4. The
plan's estimate (Tufa-CRT plan, section Eight-bank derivative, Outline) of
about 1,280 um\ :sup:`2` a bank holds. Its 62% share was taken against the
synthesized area, which lacks the cells that the layout flow adds. Without
those cells the banks come to 61.7% of the layout's cell area as well.
Outside the banks ``u_sched`` is the largest unit (2,225 um\ :sup:`2`, 11.4%),
ahead of ``u_waitq`` (925) and ``u_slot_alloc`` (885). Most units change by a
few percent between the two levels. ``u_merge``, which takes the results of
all banks, grows from 87 to 120 um\ :sup:`2`.

Registers make up 52% of a bank's area. Two stages hold more than half of it:
check and correct (379 um\ :sup:`2`, 29.2%), where the four ways' read words
are corrected and the writes ahead are forwarded into ``entry5_q``, and view
(353 um\ :sup:`2`, 27.2%), which holds 559 registers, the most of any stage.
Read has 441 registers but hardly any logic, because ``raw4_q`` takes the
register files' read data straight. The stage rows hold all registers of the
bank, and no cell fell to ``other``.

Buffers that the flow adds (timing repair, hold, slew, port and clock tree)
come to 2,145.6 um\ :sup:`2` at 8 banks, 11.0% of the cell area, against
1,273.1 um\ :sup:`2` (9.7%) at 4. Slew buffers grew from 10.2 to 165.9
um\ :sup:`2`, hold buffers from 500 to 833 and timing repair buffers from 508
to 857. With the spares, the taps and the remapped logic (``remapN``) that
placement added, the flow adds 2,764.7 um\ :sup:`2` (14.1%) at 8 banks and
1,734.1 (13.2%) at 4.

Where the power goes
--------------------

Of run 026's 148.40 mW, 88.40 mW is the sum of the sign-off's instance table.
The other 60.00 mW is the fixed 1.5 mW that the sign-off adds for each of the
40 register files, on top of their Liberty power. The register files together
draw 96.49 mW (65.0%), and the fixed part alone is 40.4% of the total. Run 025
splits the same way: 101.47 mW is 65.47 mW of instances and 36.00 mW for 24
register files, and the register files draw 67.4%.

The standard cells draw 51.92 mW at 8 banks: 24.70 mW in registers, 13.56 mW
in the clock tree and 13.65 mW in combinational cells. All three groups match
the sign-off's figures to 0.001 mW. The clock tree buffers draw 11.96 mW, 23%
of the cell power from 0.9% of the cell area. The flow's cells together draw
21.16 mW (14.3% of the total), mostly in the clock tree (11.96 mW), timing
repair buffers (3.88 mW) and slew buffers (2.92 mW).

The banks draw 103.60 mW (69.8%), of which 83.43 mW is in their 32 register
files and 20.17 mW in their cells. In a bank, view, read and check and correct
draw 1.61 of the 2.52 mW of cell power. ``u_waitq`` draws 14.64 mW, of which
12.00 mW is the fixed part of its 8 register files. A bank's register files draw
1.11 mW each by Liberty at 8 banks and 1.96 mW at 4, because a workload of
about the same length (3,099 against 3,044 ns) is spread over twice the banks.

Notes and what was not measured
-------------------------------

* The sign-off's ``cell_area_um2`` and ``placed_cells`` leave out the taps
  (211.5 um\ :sup:`2` at 8 banks). The script compares the total less the taps
  and lists the taps as a row of their own.
* The sign-off's register count (23,637 at 8 banks) is that of the synthesized
  netlist. The tables count the 420 spare flops as well (300 at 4 banks).
* At 8 banks synthesis left 562 inverters at the top level, 502 of them on
  ``u_payload`` nets. At 4 banks they sit inside ``u_payload``, so the two
  rows should be compared together (465.5 against 456.3 um\ :sup:`2`).
* The two ``ties`` cells at 4 banks are synthesis ties at the top level, and
  at 8 banks they are flow ties of top-level cells.
* Glitch power is not counted, because the sign-off's activity comes from a
  simulation without cell delays.
* The fixed 1.5 mW of a register file is a figure from the sign-off limits, not
  a model of the macro, and its Liberty part is whatever the macro's Liberty
  states.
* The power is that of one workload in mode ``func`` at the SS corner. The
  shift mode and other workloads were not run.
* The split of a bank's combinational area and power by fan-out is a rule of
  attribution, not a measurement. The bank rows are averages over the banks
  and do not show the spread between them.
* The stage rules for the names of the bank's current RTL were checked only
  against the names themselves. No layout of that RTL exists yet.

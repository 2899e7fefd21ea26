.. Written by the farthest-bank check (make runs/farthest_bank8.rst RUN=026). Do not edit.

Farthest-bank paths
===================

Run 026: the layout ``build/flow8/final.odb`` (written 2026-12-23 22:50 UTC) of commit ``21ad870``,
checked at commit ``21ad870`` in another tree; neither tree had uncommitted changes.
Its timing was read with parasitics extracted afresh, the OCV derates and the constraints of
``func.sdc``. The farthest bank from the crossbar is ``g_bank[7].u_bank``,
205 um away (between the centres of their registers).

Worst setup path of each stage at the slow corner (ps). Wire is the sum of net delays and
cell the sum of arc delays from the launching clock pin or input port.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slack
     - Delay
     - Wire
     - Cell
     - Startpoint
     - Endpoint
   * - request port to ingress
     - 22.2
     - 388.6
     - 25.4 (7%)
     - 363.2 (93%)
     - ``req_valid``
     - ``u_ingress.entry_q[0][85]$_DFFE_PP_/D``
   * - ingress to crossbar, lane A
     - 119.9
     - 632.0
     - 23.4 (4%)
     - 608.6 (96%)
     - ``u_ingress.read_q[0]$_SDFF_PP0_/QN``
     - ``u_xbar.lane_a[27]$_DFF_P_/D``
   * - crossbar to bank input, lane A
     - 155.3
     - 578.8
     - 56.8 (10%)
     - 522.0 (90%)
     - ``u_xbar.lane_a[62]$_DFF_P_/QN``
     - ``g_bank[7].u_bank.op2_q[62]$_DFF_P_/D``
   * - bank input to macros
     - 323.0
     - 396.6
     - 21.1 (5%)
     - 375.5 (95%)
     - ``g_bank[7].u_bank.op2_q[91]$_SDFF_PP0_/QN``
     - ``g_bank[7].u_bank.g_way[3].u_ram.u_macro/ren_in``
   * - bank result to merge, lane A
     - 163.0
     - 569.6
     - 26.1 (5%)
     - 543.5 (95%)
     - ``g_bank[7].u_bank.update_q[109]$_DFF_P_/QN``
     - ``u_merge.lane_a_q[30]$_DFF_P_/D``
   * - merge to scheduler
     - 295.2
     - 453.1
     - 27.7 (6%)
     - 425.4 (94%)
     - ``u_merge.lane_a_q[49]$_DFF_P_/QN``
     - ``u_sched.clear_q[5]$_DFF_P_/D``
   * - merge to grant output
     - 108.8
     - 624.8
     - 58.1 (9%)
     - 566.7 (91%)
     - ``u_merge.lane_a_q[110]$_DFF_P_/QN``
     - ``u_gnt_out.storage_q[10][41]$_DFFE_PP_/D``
   * - grant output to port
     - 118.4
     - 282.4
     - 10.7 (4%)
     - 271.7 (96%)
     - ``u_gnt_out.out_data_q[2]$_DFFE_PP_/QN``
     - ``gnt_data[2]``
   * - return port to ingress
     - 22.6
     - 292.2
     - 17.0 (6%)
     - 275.2 (94%)
     - ``ret_data[12]``
     - ``u_ingress.head_bank_q[1][2]$_DFFE_PP_/D``
   * - ingress to crossbar, lane B
     - 178.0
     - 591.0
     - 17.6 (3%)
     - 573.4 (97%)
     - ``u_ingress.count_q[0][1]$_SDFF_PP0_/QN``
     - ``u_xbar.lane_b_bank[6]$_SDFF_PP0_/D``
   * - crossbar to bank input, lane B
     - 133.0
     - 618.9
     - 44.6 (7%)
     - 574.3 (93%)
     - ``u_xbar.lane_b[77]$_DFF_P_/QN``
     - ``g_bank[7].u_bank.op2_q[77]$_DFF_P_/D``
   * - bank result to merge, lane B
     - 253.0
     - 507.5
     - 25.1 (5%)
     - 482.4 (95%)
     - ``g_bank[7].u_bank.update_q[109]$_DFF_P_/QN``
     - ``u_merge.lane_b_q[1]$_DFF_P_/D``

The least hold slack at the slow corner is 56.6 ps (ingress to crossbar, lane B).
The least hold slack at the fast corner is 17.9 ps (ingress to crossbar, lane B).

Check result: PASS. The full report is
``build/flow8/farthest_bank.txt``.

.. Written by the farthest-bank check (make runs/farthest_bank.rst RUN=013). Do not edit.

Farthest-bank paths
===================

Run 013: the layout ``build/flow/final.odb`` (written 2026-12-23 06:40 UTC) of commit ``f7e6a43``,
checked in the same tree, which had no uncommitted changes.
Its timing was read with parasitics extracted afresh, the OCV derates and the constraints of
``func.sdc``. The farthest bank from the crossbar is ``g_bank[2].u_bank``,
147 um away (between the centres of their registers).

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
     - 38.4
     - 369.4
     - 2.3 (1%)
     - 367.1 (99%)
     - ``req_data[9]``
     - ``u_ingress.head_bank_q[0][0]$_DFFE_PP_/D``
   * - ingress to crossbar, lane A
     - 155.3
     - 605.4
     - 18.5 (3%)
     - 586.9 (97%)
     - ``u_ingress.count_q[0][0]$_SDFF_PP0_/QN``
     - ``u_xbar.lane_a[50]$_DFF_P_/D``
   * - crossbar to bank input, lane A
     - 110.2
     - 623.2
     - 21.0 (3%)
     - 602.2 (97%)
     - ``u_xbar.lane_a_bank[2]$_SDFF_PP0_/QN``
     - ``g_bank[2].u_bank.op2_q[6]$_DFF_P_/D``
   * - bank input to macros
     - 315.6
     - 403.6
     - 10.1 (3%)
     - 393.5 (97%)
     - ``g_bank[2].u_bank.op2_q[91]$_SDFF_PP0_/QN``
     - ``g_bank[2].u_bank.g_way[2].u_ram.u_macro/ren_in``
   * - bank result to merge, lane A
     - 203.7
     - 532.7
     - 42.9 (8%)
     - 489.8 (92%)
     - ``g_bank[2].u_bank.update_q[110]$_SDFF_PP0_/QN``
     - ``u_merge.lane_a_q[96]$_DFF_P_/D``
   * - merge to scheduler
     - 361.1
     - 353.7
     - 30.8 (9%)
     - 322.9 (91%)
     - ``u_merge.lane_a_q[47]$_DFF_P_/QN``
     - ``u_sched.clear_q[3]$_DFF_P_/D``
   * - merge to grant output
     - 149.4
     - 607.4
     - 13.4 (2%)
     - 594.0 (98%)
     - ``u_merge.lane_a_q[108]$_DFF_P_/QN``
     - ``u_gnt_out.stored_q$_SDFF_PP0_/D``
   * - grant output to port
     - 173.3
     - 231.9
     - 3.5 (2%)
     - 228.4 (98%)
     - ``u_gnt_out.out_data_q[28]$_DFFE_PP_/QN``
     - ``gnt_data[28]``
   * - return port to ingress
     - 36.4
     - 288.5
     - 1.2 (0%)
     - 287.3 (100%)
     - ``ret_data[10]``
     - ``u_ingress.entry_q[1][50]$_DFFE_PP_/D``
   * - ingress to crossbar, lane B
     - 249.0
     - 498.4
     - 10.1 (2%)
     - 488.3 (98%)
     - ``u_ingress.count_q[0][0]$_SDFF_PP0_/QN``
     - ``u_xbar.lane_b_bank[3]$_SDFF_PP0_/D``
   * - crossbar to bank input, lane B
     - 176.8
     - 553.0
     - 15.8 (3%)
     - 537.2 (97%)
     - ``u_xbar.lane_b[2]$_DFF_P_/QN``
     - ``g_bank[2].u_bank.op2_q[2]$_DFF_P_/D``
   * - bank result to merge, lane B
     - 252.2
     - 501.0
     - 20.7 (4%)
     - 480.3 (96%)
     - ``g_bank[2].u_bank.update_q[110]$_SDFF_PP0_/QN``
     - ``u_merge.lane_b_q[38]$_DFF_P_/D``

The least hold slack at the slow corner is 41.7 ps (return port to ingress).
The least hold slack at the fast corner is 6.9 ps (return port to ingress).

Check result: PASS. The full report is
``build/flow/farthest_bank.txt``.

.. Written by the farthest-bank check (make runs/farthest_bank.rst RUN=039). Do not edit.

Farthest-bank paths
===================

Run 039: the layout ``build/flow/final.odb`` (written 2026-12-25 04:06 UTC) of commit ``a7854f9``,
checked in the same tree, which had no uncommitted changes.
Its timing was read with parasitics extracted afresh, the OCV derates and the constraints of
``func.sdc``. The farthest bank from the crossbar is ``g_bank[2].u_bank``,
195 um away (between the centres of their registers).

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
     - 7.3
     - 373.3
     - 19.6 (5%)
     - 353.7 (95%)
     - ``req_data[27]``
     - ``u_ingress.over_limit_q[0]$_DFF_P_/D``
   * - ingress to crossbar, lane A
     - 162.3
     - 598.8
     - 17.1 (3%)
     - 581.7 (97%)
     - ``u_ingress.count_q[0][1]$_SDFF_PP0_/QN``
     - ``u_xbar.lane_a[59]$_DFF_P_/D``
   * - crossbar to bank input, lane A
     - 164.7
     - 597.4
     - 30.5 (5%)
     - 566.9 (95%)
     - ``u_xbar.lane_a[1]$_SDFF_PP0_/QN``
     - ``g_bank[2].u_bank.op2_q[1]$_DFF_P_/D``
   * - read address to macros
     - 362.0
     - 355.7
     - 10.7 (3%)
     - 345.0 (97%)
     - ``g_bank[2].u_bank.op3_q[86]$_DFF_P_/QN``
     - ``g_bank[2].u_bank.g_way[0].u_ram.u_macro/raddr_in[4]``
   * - bank result to merge, lane A
     - 205.0
     - 515.8
     - 26.3 (5%)
     - 489.5 (95%)
     - ``g_bank[2].u_bank.update_q[83]$_DFF_P_/QN``
     - ``u_merge.lane_a_q[83]$_DFF_P_/D``
   * - merge to scheduler
     - 343.6
     - 389.7
     - 20.8 (5%)
     - 368.9 (95%)
     - ``u_merge.lane_a_q[45]$_DFF_P_/QN``
     - ``u_sched.clear_q[1]$_DFF_P_/D``
   * - merge to grant output
     - 134.1
     - 647.4
     - 34.6 (5%)
     - 612.8 (95%)
     - ``u_merge.lane_a_q[65]$_DFF_P_/QN``
     - ``u_gnt_out.next_data_q[49]$_DFFE_PP_/D``
   * - grant output to port
     - 142.3
     - 266.8
     - 18.1 (7%)
     - 248.7 (93%)
     - ``u_gnt_out.out_data_q[14]$_DFFE_PP_/QN``
     - ``gnt_data[14]``
   * - return port to ingress
     - 16.5
     - 278.2
     - 9.7 (3%)
     - 268.5 (97%)
     - ``ret_data[19]``
     - ``u_ingress.head_bank_q[1][1]$_DFFE_PP_/D``
   * - ingress to crossbar, lane B
     - 178.0
     - 568.1
     - 7.5 (1%)
     - 560.6 (99%)
     - ``u_ingress.count_q[0][1]$_SDFF_PP0_/QN``
     - ``u_xbar.lane_b_bank[2]$_SDFF_PP0_/D``
   * - crossbar to bank input, lane B
     - 159.8
     - 598.9
     - 26.3 (4%)
     - 572.6 (96%)
     - ``u_xbar.lane_b[11]$_DFF_P_/QN``
     - ``g_bank[2].u_bank.op2_q[11]$_DFF_P_/D``
   * - bank result to merge, lane B
     - 442.1
     - 333.1
     - 5.7 (2%)
     - 327.4 (98%)
     - ``g_bank[2].u_bank.result_valid_q$_SDFF_PP0_/QN``
     - ``u_merge.lane_b_q[31]$_DFF_P_/D``
   * - VC limits and injection to bank
     - 58.3
     - 691.8
     - 45.2 (7%)
     - 646.6 (93%)
     - ``u_csr.limit_q[0][3]$_SDFFE_PP1P_/QN``
     - ``g_bank[2].u_bank.view_q[0][1]$_DFF_P_/D``

The least hold slack at the slow corner is 48.4 ps (merge to scheduler).
The least hold slack at the fast corner is 14.9 ps (merge to scheduler).

Check result: PASS. The full report is
``build/flow/farthest_bank.txt``.

.. Written by the farthest-bank check (make runs/farthest_bank8.rst RUN=035). Do not edit.

Farthest-bank paths
===================

Run 035: the layout ``build/flow8/final.odb`` (written 2026-12-24 04:52 UTC) of commit ``c8737fa``,
checked in the same tree, which had no uncommitted changes.
Its timing was read with parasitics extracted afresh, the OCV derates and the constraints of
``func.sdc``. The farthest bank from the crossbar is ``g_bank[5].u_bank``,
222 um away (between the centres of their registers).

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
     - 17.5
     - 387.7
     - 12.8 (3%)
     - 374.9 (97%)
     - ``req_data[23]``
     - ``u_ingress.over_limit_q[0]$_DFF_P_/D``
   * - ingress to crossbar, lane A
     - 126.9
     - 615.0
     - 7.0 (1%)
     - 608.0 (99%)
     - ``u_ingress.second_return_older$_DFF_P_/QN``
     - ``u_xbar.lane_a_bank[7]$_SDFF_PP0_/D``
   * - crossbar to bank input, lane A
     - 159.8
     - 595.1
     - 22.0 (4%)
     - 573.1 (96%)
     - ``u_xbar.lane_a[24]$_DFF_P_/QN``
     - ``g_bank[5].u_bank.op2_q[24]$_DFF_P_/D``
   * - read address to macros
     - 416.7
     - 309.5
     - 16.7 (5%)
     - 292.8 (95%)
     - ``g_bank[5].u_bank.op3_q[88]$_DFF_P_/QN``
     - ``g_bank[5].u_bank.g_way[1].u_ram.u_macro/raddr_in[6]``
   * - bank result to merge, lane A
     - 114.8
     - 628.1
     - 22.3 (4%)
     - 605.8 (96%)
     - ``g_bank[5].u_bank.update_q[78]$_DFF_P_/QN``
     - ``u_merge.lane_a_q[78]$_DFF_P_/D``
   * - merge to scheduler
     - 328.6
     - 403.1
     - 24.6 (6%)
     - 378.5 (94%)
     - ``u_merge.lane_a_q[48]$_DFF_P_/QN``
     - ``u_sched.clear_q[4]$_DFF_P_/D``
   * - merge to grant output
     - 126.3
     - 615.9
     - 41.1 (7%)
     - 574.8 (93%)
     - ``u_merge.lane_a_q[108]$_DFF_P_/QN``
     - ``u_gnt_out.storage_q[0][12]$_DFFE_PP_/D``
   * - grant output to port
     - 93.4
     - 308.9
     - 11.5 (4%)
     - 297.4 (96%)
     - ``u_gnt_out.out_data_q[32]$_DFFE_PP_/QN``
     - ``gnt_data[32]``
   * - return port to ingress
     - 10.7
     - 307.9
     - 1.9 (1%)
     - 306.0 (99%)
     - ``ret_data[19]``
     - ``u_ingress.entry_q[1][58]$_DFFE_PP_/D``
   * - ingress to crossbar, lane B
     - 141.8
     - 596.1
     - 7.0 (1%)
     - 589.1 (99%)
     - ``u_ingress.second_return_older$_DFF_P_/QN``
     - ``u_xbar.lane_b_bank[4]$_SDFF_PP0_/D``
   * - crossbar to bank input, lane B
     - 150.3
     - 596.9
     - 31.2 (5%)
     - 565.7 (95%)
     - ``u_xbar.lane_b[58]$_DFF_P_/QN``
     - ``g_bank[5].u_bank.op2_q[58]$_DFF_P_/D``
   * - bank result to merge, lane B
     - 185.7
     - 553.9
     - 29.0 (5%)
     - 524.9 (95%)
     - ``g_bank[5].u_bank.update_q[38]$_DFF_P_/QN``
     - ``u_merge.lane_b_q[38]$_DFF_P_/D``
   * - VC limits and injection to bank
     - 60.8
     - 678.7
     - 22.3 (3%)
     - 656.4 (97%)
     - ``u_csr.limit_q[1][0]$_SDFFE_PP1P_/QN``
     - ``g_bank[5].u_bank.view_q[0][1]$_DFF_P_/D``

The least hold slack at the slow corner is 57.1 ps (request port to ingress).
The least hold slack at the fast corner is 18.8 ps (ingress to crossbar, lane A).

Check result: PASS. The full report is
``build/flow8/farthest_bank.txt``.

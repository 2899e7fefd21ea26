.. Written by the farthest-bank check (make runs/farthest_bank8.rst RUN=038). Do not edit.

Farthest-bank paths
===================

Run 038: the layout ``build/flow8/final.odb`` (written 2026-12-25 04:06 UTC) of commit ``a7854f9``,
checked in the same tree, which had no uncommitted changes.
Its timing was read with parasitics extracted afresh, the OCV derates and the constraints of
``func.sdc``. The farthest bank from the crossbar is ``g_bank[5].u_bank``,
227 um away (between the centres of their registers).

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
     - 11.0
     - 398.6
     - 9.6 (2%)
     - 389.0 (98%)
     - ``req_data[25]``
     - ``u_ingress.over_limit_q[1]$_DFF_P_/D``
   * - ingress to crossbar, lane A
     - 82.2
     - 683.8
     - 27.9 (4%)
     - 655.9 (96%)
     - ``u_ingress.entry_q[0][105]$_DFFE_PP_/QN``
     - ``u_xbar.lane_a[26]$_DFF_P_/D``
   * - crossbar to bank input, lane A
     - 131.9
     - 615.9
     - 25.8 (4%)
     - 590.1 (96%)
     - ``u_xbar.lane_a[3]$_SDFF_PP0_/QN``
     - ``g_bank[5].u_bank.op2_q[3]$_DFF_P_/D``
   * - read address to macros
     - 305.8
     - 432.6
     - 25.2 (6%)
     - 407.4 (94%)
     - ``g_bank[5].u_bank.op3_q[83]$_DFF_P_/QN``
     - ``g_bank[5].u_bank.g_way[0].u_ram.u_macro/raddr_in[1]``
   * - bank result to merge, lane A
     - 115.0
     - 608.8
     - 32.4 (5%)
     - 576.4 (95%)
     - ``g_bank[5].u_bank.update_q[109]$_DFF_P_/QN``
     - ``u_merge.lane_a_q[30]$_DFF_P_/D``
   * - merge to scheduler
     - 282.1
     - 439.1
     - 31.5 (7%)
     - 407.6 (93%)
     - ``u_merge.lane_a_q[53]$_DFF_P_/QN``
     - ``u_sched.clear_q[9]$_DFF_P_/D``
   * - merge to grant output
     - 129.9
     - 628.5
     - 39.5 (6%)
     - 589.0 (94%)
     - ``u_merge.lane_a_q[59]$_DFF_P_/QN``
     - ``u_gnt_out.next_data_q[43]$_DFFE_PP_/D``
   * - grant output to port
     - 97.8
     - 303.2
     - 15.6 (5%)
     - 287.6 (95%)
     - ``u_gnt_out.out_data_q[37]$_DFFE_PP_/QN``
     - ``gnt_data[37]``
   * - return port to ingress
     - 8.3
     - 307.4
     - 15.3 (5%)
     - 292.1 (95%)
     - ``ret_valid``
     - ``u_ingress.entry_q[1][46]$_DFFE_PP_/D``
   * - ingress to crossbar, lane B
     - 179.6
     - 568.7
     - 8.9 (2%)
     - 559.8 (98%)
     - ``u_ingress.count_q[0][1]$_SDFF_PP0_/QN``
     - ``u_xbar.lane_b_bank[3]$_SDFF_PP0_/D``
   * - crossbar to bank input, lane B
     - 127.1
     - 593.6
     - 32.4 (5%)
     - 561.2 (95%)
     - ``u_xbar.lane_b[34]$_DFF_P_/QN``
     - ``g_bank[5].u_bank.op2_q[34]$_DFF_P_/D``
   * - bank result to merge, lane B
     - 238.3
     - 525.6
     - 18.0 (3%)
     - 507.6 (97%)
     - ``g_bank[5].u_bank.update_q[109]$_DFF_P_/QN``
     - ``u_merge.lane_b_q[110]$_SDFF_PP0_/D``
   * - VC limits and injection to bank
     - 66.0
     - 682.8
     - 10.6 (2%)
     - 672.2 (98%)
     - ``u_csr.limit_q[1][1]$_SDFFE_PP1P_/QN``
     - ``g_bank[5].u_bank.view_q[2][1]$_DFF_P_/D``

The least hold slack at the slow corner is 55.4 ps (merge to grant output).
The least hold slack at the fast corner is 17.8 ps (merge to grant output).

Check result: PASS. The full report is
``build/flow8/farthest_bank.txt``.

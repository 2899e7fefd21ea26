.. Written by the farthest-bank check (make runs/farthest_bank.rst RUN=034). Do not edit.

Farthest-bank paths
===================

Run 034: the layout ``build/flow/final.odb`` (written 2026-12-24 04:53 UTC) of commit ``c8737fa``,
checked in the same tree, which had no uncommitted changes.
Its timing was read with parasitics extracted afresh, the OCV derates and the constraints of
``func.sdc``. The farthest bank from the crossbar is ``g_bank[2].u_bank``,
139 um away (between the centres of their registers).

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
     - 22.0
     - 377.4
     - 24.8 (7%)
     - 352.6 (93%)
     - ``req_data[24]``
     - ``u_ingress.over_limit_q[1]$_DFF_P_/D``
   * - ingress to crossbar, lane A
     - 157.1
     - 607.6
     - 30.0 (5%)
     - 577.6 (95%)
     - ``u_ingress.read_q[0]$_SDFF_PP0_/QN``
     - ``u_xbar.lane_a[30]$_DFF_P_/D``
   * - crossbar to bank input, lane A
     - 224.8
     - 532.5
     - 26.5 (5%)
     - 506.0 (95%)
     - ``u_xbar.lane_a[33]$_DFF_P_/QN``
     - ``g_bank[2].u_bank.op2_q[33]$_DFF_P_/D``
   * - read address to macros
     - 310.7
     - 404.5
     - 18.0 (4%)
     - 386.5 (96%)
     - ``g_bank[2].u_bank.op3_q[82]$_DFF_P_/QN``
     - ``g_bank[2].u_bank.g_way[2].u_ram.u_macro/raddr_in[0]``
   * - bank result to merge, lane A
     - 128.6
     - 598.2
     - 26.4 (4%)
     - 571.8 (96%)
     - ``g_bank[2].u_bank.update_q[109]$_DFF_P_/QN``
     - ``u_merge.lane_a_q[84]$_DFF_P_/D``
   * - merge to scheduler
     - 330.6
     - 413.8
     - 49.8 (12%)
     - 364.0 (88%)
     - ``u_merge.lane_a_q[44]$_DFF_P_/QN``
     - ``u_sched.clear_q[0]$_DFF_P_/D``
   * - merge to grant output
     - 182.2
     - 546.5
     - 23.7 (4%)
     - 522.8 (96%)
     - ``u_merge.lane_a_q[56]$_DFF_P_/QN``
     - ``u_gnt_out.storage_q[6][40]$_DFFE_PP_/D``
   * - grant output to port
     - 128.8
     - 278.5
     - 4.3 (2%)
     - 274.2 (98%)
     - ``u_gnt_out.out_data_q[1]$_DFFE_PP_/QN``
     - ``gnt_data[1]``
   * - return port to ingress
     - 16.4
     - 289.8
     - 1.8 (1%)
     - 288.0 (99%)
     - ``ret_data[12]``
     - ``u_ingress.entry_q[1][52]$_DFFE_PP_/D``
   * - ingress to crossbar, lane B
     - 115.6
     - 612.1
     - 11.5 (2%)
     - 600.6 (98%)
     - ``u_ingress.count_q[0][0]$_SDFF_PP0_/QN``
     - ``u_xbar.lane_b_bank[2]$_SDFF_PP0_/D``
   * - crossbar to bank input, lane B
     - 217.7
     - 542.0
     - 14.2 (3%)
     - 527.8 (97%)
     - ``u_xbar.lane_b[64]$_DFF_P_/QN``
     - ``g_bank[2].u_bank.op2_q[64]$_DFF_P_/D``
   * - bank result to merge, lane B
     - 265.3
     - 479.3
     - 33.8 (7%)
     - 445.5 (93%)
     - ``g_bank[2].u_bank.result_valid_q$_SDFF_PP0_/QN``
     - ``u_merge.lane_b_q[2]$_DFF_P_/D``
   * - VC limits and injection to bank
     - 23.4
     - 722.5
     - 22.4 (3%)
     - 700.1 (97%)
     - ``u_csr.limit_q[7][0]$_SDFFE_PP1P_/QN``
     - ``g_bank[2].u_bank.view_q[1][1]$_DFF_P_/D``

The least hold slack at the slow corner is 46.9 ps (merge to scheduler).
The least hold slack at the fast corner is 13.8 ps (ingress to crossbar, lane A).

Check result: PASS. The full report is
``build/flow/farthest_bank.txt``.

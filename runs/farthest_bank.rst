.. Written by the farthest-bank check (make runs/farthest_bank.rst RUN=016). Do not edit.

Farthest-bank paths
===================

Run 016: the layout ``build/flow/final.odb`` (written 2026-12-23 10:08 UTC) of commit ``cbedc00``,
checked in the same tree, which had no uncommitted changes.
Its timing was read with parasitics extracted afresh, the OCV derates and the constraints of
``func.sdc``. The farthest bank from the crossbar is ``g_bank[2].u_bank``,
153 um away (between the centres of their registers).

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
     - 34.0
     - 378.1
     - 19.9 (5%)
     - 358.2 (95%)
     - ``req_data[25]``
     - ``u_ingress.over_limit_q[0]$_DFF_P_/D``
   * - ingress to crossbar, lane A
     - 101.3
     - 622.3
     - 8.8 (1%)
     - 613.5 (99%)
     - ``u_ingress.count_q[0][0]$_SDFF_PP0_/QN``
     - ``u_xbar.lane_a_bank[1]$_SDFF_PP0_/D``
   * - crossbar to bank input, lane A
     - 207.7
     - 519.9
     - 23.1 (4%)
     - 496.8 (96%)
     - ``u_xbar.lane_a[16]$_DFF_P_/QN``
     - ``g_bank[2].u_bank.op2_q[16]$_DFF_P_/D``
   * - bank input to macros
     - 308.8
     - 420.2
     - 27.8 (7%)
     - 392.4 (93%)
     - ``g_bank[2].u_bank.op2_q[83]$_DFF_P_/QN``
     - ``g_bank[2].u_bank.g_way[2].u_ram.u_macro/raddr_in[1]``
   * - bank result to merge, lane A
     - 189.5
     - 563.8
     - 13.9 (2%)
     - 549.9 (98%)
     - ``g_bank[2].u_bank.update_q[110]$_SDFF_PP0_/QN``
     - ``u_merge.lane_a_q[68]$_DFF_P_/D``
   * - merge to scheduler
     - 435.9
     - 308.7
     - 30.3 (10%)
     - 278.4 (90%)
     - ``u_merge.lane_a_q[47]$_DFF_P_/QN``
     - ``u_sched.clear_q[3]$_DFF_P_/D``
   * - merge to grant output
     - 146.4
     - 590.0
     - 25.1 (4%)
     - 564.9 (96%)
     - ``u_merge.lane_a_q[108]$_DFF_P_/QN``
     - ``u_gnt_out.storage_q[13][23]$_DFFE_PP_/D``
   * - grant output to port
     - 164.6
     - 238.3
     - 3.6 (2%)
     - 234.7 (98%)
     - ``u_gnt_out.out_data_q[52]$_DFFE_PP_/QN``
     - ``gnt_data[52]``
   * - return port to ingress
     - 34.1
     - 288.8
     - 1.2 (0%)
     - 287.6 (100%)
     - ``ret_data[21]``
     - ``u_ingress.entry_q[1][52]$_DFFE_PP_/D``
   * - ingress to crossbar, lane B
     - 150.6
     - 587.7
     - 10.5 (2%)
     - 577.2 (98%)
     - ``u_ingress.count_q[0][0]$_SDFF_PP0_/QN``
     - ``u_xbar.lane_b_bank[3]$_SDFF_PP0_/D``
   * - crossbar to bank input, lane B
     - 245.1
     - 484.1
     - 25.3 (5%)
     - 458.8 (95%)
     - ``u_xbar.lane_b[64]$_DFF_P_/QN``
     - ``g_bank[2].u_bank.op2_q[64]$_DFF_P_/D``
   * - bank result to merge, lane B
     - 386.7
     - 357.9
     - 8.4 (2%)
     - 349.5 (98%)
     - ``g_bank[2].u_bank.update_q[110]$_SDFF_PP0_/QN``
     - ``u_merge.lane_b_q[110]$_DFF_P_/D``

The least hold slack at the slow corner is 46.6 ps (request port to ingress).
The least hold slack at the fast corner is 14.3 ps (return port to ingress).

Check result: PASS. The full report is
``build/flow/farthest_bank.txt``.

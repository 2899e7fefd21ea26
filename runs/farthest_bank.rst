.. Written by the farthest-bank check (make runs/farthest_bank.rst RUN=030). Do not edit.

Farthest-bank paths
===================

Run 030: the layout ``build/flow/final.odb`` (written 2026-12-24 00:09 UTC) of commit ``074cca0``,
checked at commit ``074cca0`` in another tree; neither tree had uncommitted changes.
Its timing was read with parasitics extracted afresh, the OCV derates and the constraints of
``func.sdc``. The farthest bank from the crossbar is ``g_bank[2].u_bank``,
201 um away (between the centres of their registers).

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
     - 14.6
     - 385.7
     - 20.7 (5%)
     - 365.0 (95%)
     - ``req_data[26]``
     - ``u_ingress.over_limit_q[0]$_DFF_P_/D``
   * - ingress to crossbar, lane A
     - 158.8
     - 601.5
     - 32.0 (5%)
     - 569.5 (95%)
     - ``u_ingress.read_q[0]$_SDFF_PP0_/QN``
     - ``u_xbar.lane_a[26]$_DFF_P_/D``
   * - crossbar to bank input, lane A
     - 199.4
     - 530.6
     - 49.9 (9%)
     - 480.7 (91%)
     - ``u_xbar.lane_a_bank[2]$_SDFF_PP0_/QN``
     - ``g_bank[2].u_bank.op2_q[14]$_DFF_P_/D``
   * - bank input to macros
     - 225.6
     - 499.1
     - 15.6 (3%)
     - 483.5 (97%)
     - ``g_bank[2].u_bank.op2_q[84]$_DFF_P_/QN``
     - ``g_bank[2].u_bank.g_way[3].u_ram.u_macro/raddr_in[2]``
   * - bank result to merge, lane A
     - 144.9
     - 594.2
     - 32.5 (5%)
     - 561.7 (95%)
     - ``g_bank[2].u_bank.update_q[109]$_DFF_P_/QN``
     - ``u_merge.lane_a_q[4]$_DFF_P_/D``
   * - merge to scheduler
     - 324.5
     - 390.3
     - 42.3 (11%)
     - 348.0 (89%)
     - ``u_merge.lane_b_q[110]$_DFF_P_/QN``
     - ``u_sched.arm_b_q[10]$_SDFF_PP0_/D``
   * - merge to grant output
     - 158.9
     - 593.1
     - 25.6 (4%)
     - 567.5 (96%)
     - ``u_merge.lane_a_q[110]$_DFF_P_/QN``
     - ``u_gnt_out.storage_q[9][11]$_DFFE_PP_/D``
   * - grant output to port
     - 164.0
     - 243.1
     - 11.4 (5%)
     - 231.7 (95%)
     - ``u_gnt_out.out_data_q[1]$_DFFE_PP_/QN``
     - ``gnt_data[1]``
   * - return port to ingress
     - 11.6
     - 294.5
     - 8.7 (3%)
     - 285.8 (97%)
     - ``ret_data[22]``
     - ``u_ingress.entry_q[1][113]$_DFFE_PP_/D``
   * - ingress to crossbar, lane B
     - 173.0
     - 582.1
     - 5.5 (1%)
     - 576.6 (99%)
     - ``u_ingress.count_q[0][0]$_SDFF_PP0_/QN``
     - ``u_xbar.lane_b_bank[1]$_SDFF_PP0_/D``
   * - crossbar to bank input, lane B
     - 171.9
     - 575.4
     - 32.7 (6%)
     - 542.7 (94%)
     - ``u_xbar.lane_b[84]$_DFF_P_/QN``
     - ``g_bank[2].u_bank.op2_q[84]$_DFF_P_/D``
   * - bank result to merge, lane B
     - 229.8
     - 524.7
     - 15.6 (3%)
     - 509.1 (97%)
     - ``g_bank[2].u_bank.update_q[110]$_SDFF_PP0_/QN``
     - ``u_merge.lane_b_q[41]$_DFF_P_/D``

The least hold slack at the slow corner is 58.9 ps (ingress to crossbar, lane A).
The least hold slack at the fast corner is 19.4 ps (ingress to crossbar, lane A).

Check result: PASS. The full report is
``build/flow/farthest_bank.txt``.

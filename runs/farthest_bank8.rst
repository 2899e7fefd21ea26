.. Written by the farthest-bank check (make runs/farthest_bank8.rst RUN=022). Do not edit.

Farthest-bank paths
===================

Run 022: the layout ``build/flow8/final.odb`` (written 2026-12-23 18:02 UTC) of commit ``984b1ce``,
checked at commit ``1c83990`` in another tree; neither tree had uncommitted changes.
Its timing was read with parasitics extracted afresh, the OCV derates and the constraints of
``func.sdc``. The farthest bank from the crossbar is ``g_bank[7].u_bank``,
207 um away (between the centres of their registers).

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
     - 36.7
     - 361.2
     - 20.7 (6%)
     - 340.5 (94%)
     - ``req_valid``
     - ``u_ingress.entry_q[0][83]$_DFFE_PP_/D``
   * - ingress to crossbar, lane A
     - 162.2
     - 610.3
     - 20.5 (3%)
     - 589.8 (97%)
     - ``u_ingress.read_q[0]$_SDFF_PP0_/QN``
     - ``u_xbar.lane_a[29]$_DFF_P_/D``
   * - crossbar to bank input, lane A
     - 132.4
     - 613.4
     - 24.4 (4%)
     - 589.0 (96%)
     - ``u_xbar.lane_a[70]$_DFF_P_/QN``
     - ``g_bank[7].u_bank.op2_q[70]$_DFF_P_/D``
   * - bank input to macros
     - 328.6
     - 397.8
     - 28.9 (7%)
     - 368.9 (93%)
     - ``g_bank[7].u_bank.op2_q[91]$_SDFF_PP0_/QN``
     - ``g_bank[7].u_bank.g_way[3].u_ram.u_macro/ren_in``
   * - bank result to merge, lane A
     - 174.6
     - 558.8
     - 27.3 (5%)
     - 531.5 (95%)
     - ``g_bank[7].u_bank.update_q[110]$_SDFF_PP0_/QN``
     - ``u_merge.lane_a_q[48]$_DFF_P_/D``
   * - merge to scheduler
     - 307.4
     - 426.8
     - 36.9 (9%)
     - 389.9 (91%)
     - ``u_merge.lane_a_q[49]$_DFF_P_/QN``
     - ``u_sched.clear_q[5]$_DFF_P_/D``
   * - merge to grant output
     - 125.5
     - 605.8
     - 22.7 (4%)
     - 583.1 (96%)
     - ``u_merge.lane_a_q[75]$_DFF_P_/QN``
     - ``u_gnt_out.storage_q[6][31]$_DFFE_PP_/D``
   * - grant output to port
     - 128.7
     - 275.2
     - 12.8 (5%)
     - 262.4 (95%)
     - ``u_gnt_out.out_data_q[49]$_DFFE_PP_/QN``
     - ``gnt_data[49]``
   * - return port to ingress
     - 33.4
     - 282.5
     - 10.9 (4%)
     - 271.6 (96%)
     - ``ret_valid``
     - ``u_ingress.entry_q[1][28]$_DFFE_PP_/D``
   * - ingress to crossbar, lane B
     - 203.5
     - 561.4
     - 7.9 (1%)
     - 553.5 (99%)
     - ``u_ingress.count_q[0][1]$_SDFF_PP0_/QN``
     - ``u_xbar.lane_b_bank[2]$_SDFF_PP0_/D``
   * - crossbar to bank input, lane B
     - 162.6
     - 577.0
     - 26.8 (5%)
     - 550.2 (95%)
     - ``u_xbar.lane_b[75]$_DFF_P_/QN``
     - ``g_bank[7].u_bank.op2_q[75]$_DFF_P_/D``
   * - bank result to merge, lane B
     - 309.4
     - 453.8
     - 13.1 (3%)
     - 440.7 (97%)
     - ``g_bank[7].u_bank.update_q[109]$_DFF_P_/QN``
     - ``u_merge.lane_b_q[110]$_DFF_P_/D``

The least hold slack at the slow corner is 55.1 ps (return port to ingress).
The least hold slack at the fast corner is 19.0 ps (ingress to crossbar, lane B).

Check result: PASS. The full report is
``build/flow8/farthest_bank.txt``.

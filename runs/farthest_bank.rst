.. Written by the farthest-bank check (make runs/farthest_bank.rst). Do not edit.

Farthest-bank paths
===================

Layout ``/var/cache/release2/build/flow/final.odb`` (written 2026-12-22 22:27 UTC), from the tree ``/var/cache/release2``, which stood at commit
``500c283`` with 2 uncommitted changes when the check ran. Its timing was read with
parasitics extracted afresh, the OCV derates and the constraints of ``func.sdc``.
The farthest bank from the crossbar is ``g_bank[2].u_bank``, 149 um away (between the centres
of their registers).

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
     - 21.6
     - 382.9
     - 2.3 (1%)
     - 380.6 (99%)
     - ``req_data[10]``
     - ``u_ingress.head_bank_q[0][1]$_DFFE_PP_/D``
   * - ingress to crossbar, lane A
     - 132.1
     - 621.0
     - 64.4 (10%)
     - 556.6 (90%)
     - ``u_ingress.read_q[0]$_SDFF_PP0_/QN``
     - ``u_xbar.lane_a[34]$_DFF_P_/D``
   * - crossbar to bank input, lane A
     - 191.5
     - 527.7
     - 26.2 (5%)
     - 501.5 (95%)
     - ``u_xbar.lane_a_bank[2]$_SDFF_PP0_/QN``
     - ``g_bank[2].u_bank.op2_q[72]$_DFF_P_/D``
   * - bank input to macros
     - 360.8
     - 375.4
     - 18.5 (5%)
     - 356.9 (95%)
     - ``g_bank[2].u_bank.op2_q[91]$_SDFF_PP0_/QN``
     - ``g_bank[2].u_bank.g_way[2].u_ram.u_macro/ren_in``
   * - bank result to merge, lane A
     - 247.7
     - 488.5
     - 23.4 (5%)
     - 465.1 (95%)
     - ``g_bank[2].u_bank.update_q[109]$_DFF_P_/QN``
     - ``u_merge.lane_a_q[96]$_DFF_P_/D``
   * - merge to scheduler
     - 310.5
     - 431.5
     - 36.6 (8%)
     - 394.9 (92%)
     - ``u_merge.halted$_DFFE_PP_/QN``
     - ``u_sched.halted_q$_SDFF_PP0_/D``
   * - merge to grant output
     - 155.3
     - 591.7
     - 16.5 (3%)
     - 575.2 (97%)
     - ``u_merge.lane_a_q[108]$_DFF_P_/QN``
     - ``u_gnt_out.storage_q[13][17]$_DFFE_PP_/D``
   * - grant output to port
     - 147.9
     - 266.8
     - 5.0 (2%)
     - 261.8 (98%)
     - ``u_gnt_out.out_data_q[33]$_DFFE_PP_/QN``
     - ``gnt_data[33]``
   * - return port to ingress
     - 8.3
     - 315.2
     - 1.1 (0%)
     - 314.1 (100%)
     - ``ret_data[11]``
     - ``u_ingress.entry_q[1][111]$_DFFE_PP_/D``
   * - ingress to crossbar, lane B
     - 175.2
     - 554.1
     - 18.5 (3%)
     - 535.6 (97%)
     - ``u_ingress.read_q[1]$_SDFF_PP0_/QN``
     - ``u_xbar.lane_b[54]$_DFF_P_/D``
   * - crossbar to bank input, lane B
     - 214.9
     - 503.2
     - 18.5 (4%)
     - 484.7 (96%)
     - ``u_xbar.lane_b[69]$_DFF_P_/QN``
     - ``g_bank[2].u_bank.op2_q[69]$_DFF_P_/D``
   * - bank result to merge, lane B
     - 435.2
     - 325.8
     - 6.3 (2%)
     - 319.5 (98%)
     - ``g_bank[2].u_bank.update_q[110]$_SDFF_PP0_/QN``
     - ``u_merge.lane_b_q[110]$_DFF_P_/D``

The least hold slack at the slow corner is 47.7 ps (request port to ingress).
The least hold slack at the fast corner is 16.0 ps (ingress to crossbar, lane A).

Check result: PASS. The full report is
``/var/cache/release2-build/flow/farthest_bank.txt``.

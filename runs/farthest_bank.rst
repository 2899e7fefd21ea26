.. Written by the farthest-bank check (make runs/farthest_bank.rst). Do not edit.

Farthest-bank paths
===================

Layout ``/var/cache/release/build/flow/final.odb`` (written 2026-12-22 18:03 UTC), from the tree ``/var/cache/release``, which stood at commit
``02fd61b`` with 3 uncommitted changes when the check ran. Its timing was read with
parasitics extracted afresh, the OCV derates and the constraints of ``func.sdc``.
The farthest bank from the crossbar is ``g_bank[2].u_bank``, 146 um away (between the centres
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
     - 12.2
     - 389.2
     - 1.4 (0%)
     - 387.8 (100%)
     - ``req_data[12]``
     - ``u_ingress.entry_q[0][112]$_DFFE_PP_/D``
   * - ingress to crossbar, lane A
     - 114.8
     - 619.3
     - 27.7 (4%)
     - 591.6 (96%)
     - ``u_ingress.count_q[0][0]$_SDFF_PP0_/QN``
     - ``u_xbar.lane_a[17]$_DFF_P_/D``
   * - crossbar to bank input, lane A
     - 270.5
     - 486.1
     - 20.1 (4%)
     - 466.0 (96%)
     - ``u_xbar.lane_a[74]$_DFF_P_/QN``
     - ``g_bank[2].u_bank.op2_q[74]$_DFF_P_/D``
   * - bank input to macros
     - 357.7
     - 384.1
     - 7.9 (2%)
     - 376.2 (98%)
     - ``g_bank[2].u_bank.op2_q[85]$_DFF_P_/QN``
     - ``g_bank[2].u_bank.g_way[0].u_ram.u_macro/raddr_in[3]``
   * - bank result to merge, lane A
     - 111.9
     - 648.3
     - 28.1 (4%)
     - 620.2 (96%)
     - ``g_bank[2].u_bank.update_q[109]$_DFF_P_/QN``
     - ``u_merge.lane_a_q[20]$_DFF_P_/D``
   * - merge to scheduler
     - 314.8
     - 445.2
     - 21.6 (5%)
     - 423.6 (95%)
     - ``u_merge.halted$_DFFE_PP_/QN``
     - ``u_sched.halted_q$_SDFF_PP0_/D``
   * - merge to grant output
     - 144.1
     - 631.1
     - 12.9 (2%)
     - 618.2 (98%)
     - ``u_merge.lane_a_q[74]$_DFF_P_/QN``
     - ``u_gnt_out.next_data_q[30]$_DFFE_PP_/D``
   * - grant output to port
     - 171.8
     - 229.1
     - 3.5 (2%)
     - 225.6 (98%)
     - ``u_gnt_out.out_data_q[42]$_DFFE_PP_/QN``
     - ``gnt_data[42]``
   * - return port to ingress
     - 8.7
     - 309.7
     - 1.3 (0%)
     - 308.4 (100%)
     - ``ret_data[22]``
     - ``u_ingress.entry_q[1][113]$_DFFE_PP_/D``
   * - ingress to crossbar, lane B
     - 196.9
     - 547.9
     - 7.3 (1%)
     - 540.6 (99%)
     - ``u_ingress.count_q[0][0]$_SDFF_PP0_/QN``
     - ``u_xbar.lane_b_bank[1]$_SDFF_PP0_/D``
   * - crossbar to bank input, lane B
     - 213.0
     - 545.2
     - 24.5 (4%)
     - 520.7 (96%)
     - ``u_xbar.lane_b[68]$_DFF_P_/QN``
     - ``g_bank[2].u_bank.op2_q[68]$_DFF_P_/D``
   * - bank result to merge, lane B
     - 407.8
     - 368.1
     - 7.1 (2%)
     - 361.0 (98%)
     - ``g_bank[2].u_bank.update_q[109]$_DFF_P_/QN``
     - ``u_merge.lane_b_q[110]$_DFF_P_/D``

The least hold slack at the slow corner is 48.5 ps (request port to ingress).
The least hold slack at the fast corner is 16.8 ps (ingress to crossbar, lane A).

Check result: PASS. The full report is
``/var/cache/release/build/flow/farthest_bank.txt``.

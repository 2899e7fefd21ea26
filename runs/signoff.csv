name,figure,value
tufa_crt,bench_ctx_ops_per_kcycle,1000
tufa_crt,bench_cycles,3654
tufa_crt,bench_fair_wake_cycles,540
tufa_crt,bench_gnt_per_kcycle,1000
tufa_crt,bench_latency_max_cycles,10
tufa_crt,bench_patience_latency_max_cycles,74
tufa_crt,bench_patience_requests,9
tufa_crt,bench_patience_wakes,640
tufa_crt,bench_recovery_ops_per_kcycle,1000
tufa_crt,bench_recovery_pending_peak,2
tufa_crt,bench_req_per_kcycle,1000
tufa_crt,bench_ret_per_kcycle,1000
tufa_crt,bench_wait_gnt_per_kcycle,869
tufa_crt,bench_wait_queued_per_kcycle,2
tufa_crt,bench_wait_req_per_kcycle,869
tufa_crt,bench_wait_ret_per_kcycle,869
tufa_crt,bench_wake_bank_req_per_kcycle,244
tufa_crt,bench_wake_bank_wakes_per_kcycle,235
tufa_crt,bench_wake_share_req_per_kcycle,937
tufa_crt,bench_wake_share_wakes_per_kcycle,62
tufa_crt,cell_area_um2,12278
tufa_crt,core_area_um2,28575.9
tufa_crt,die_area_um2,28575.9
tufa_crt,excepted_endpoints,272
tufa_crt,exceptions,16
tufa_crt,hold_slack_ns,0.006761
tufa_crt,max_delays_ns,5.833
tufa_crt,period_ns,0.833
tufa_crt,power_mw,94.2146
tufa_crt,setup_slack_ns,0.025951
tufa_crt,synth_cells,70790
tufa_crt,timed_endpoints,57648
tufa_crt,wire_length_um,852737
tufa_crt8,bench_ctx_ops_per_kcycle,1000
tufa_crt8,bench_cycles,3720
tufa_crt8,bench_fair_wake_cycles,534
tufa_crt8,bench_gnt_per_kcycle,1000
tufa_crt8,bench_latency_max_cycles,10
tufa_crt8,bench_patience_latency_max_cycles,75
tufa_crt8,bench_patience_requests,9
tufa_crt8,bench_patience_wakes,640
tufa_crt8,bench_recovery_ops_per_kcycle,1000
tufa_crt8,bench_recovery_pending_peak,2
tufa_crt8,bench_req_per_kcycle,1000
tufa_crt8,bench_ret_per_kcycle,1000
tufa_crt8,bench_wait_gnt_per_kcycle,928
tufa_crt8,bench_wait_queued_per_kcycle,6
tufa_crt8,bench_wait_req_per_kcycle,926
tufa_crt8,bench_wait_ret_per_kcycle,927
tufa_crt8,bench_wake_bank_req_per_kcycle,228
tufa_crt8,bench_wake_bank_wakes_per_kcycle,235
tufa_crt8,bench_wake_share_req_per_kcycle,937
tufa_crt8,bench_wake_share_wakes_per_kcycle,62
tufa_crt8,cell_area_um2,16906
tufa_crt8,core_area_um2,41233.4
tufa_crt8,die_area_um2,41233.4
tufa_crt8,die_aspect_ns_over_ew,1.49642
tufa_crt8,excepted_endpoints,272
tufa_crt8,exceptions,16
tufa_crt8,hold_slack_ns,0.005407
tufa_crt8,max_delays_ns,5.833
tufa_crt8,period_ns,0.833
tufa_crt8,power_mw,124.657
tufa_crt8,setup_slack_ns,0.012137
tufa_crt8,synth_cells,98514
tufa_crt8,timed_endpoints,77772
tufa_crt8,wire_length_um,1.16355e+06
tufa_crt_waited,bench_ctx_ops_per_kcycle,1000
tufa_crt_waited,bench_cycles,3654
tufa_crt_waited,bench_fair_wake_cycles,540
tufa_crt_waited,bench_gnt_per_kcycle,1000
tufa_crt_waited,bench_latency_max_cycles,10
tufa_crt_waited,bench_patience_latency_max_cycles,74
tufa_crt_waited,bench_patience_requests,9
tufa_crt_waited,bench_patience_wakes,640
tufa_crt_waited,bench_recovery_ops_per_kcycle,1000
tufa_crt_waited,bench_recovery_pending_peak,2
tufa_crt_waited,bench_req_per_kcycle,1000
tufa_crt_waited,bench_ret_per_kcycle,1000
tufa_crt_waited,bench_wait_gnt_per_kcycle,870
tufa_crt_waited,bench_wait_queued_per_kcycle,6
tufa_crt_waited,bench_wait_req_per_kcycle,870
tufa_crt_waited,bench_wait_ret_per_kcycle,870
tufa_crt_waited,bench_wake_bank_req_per_kcycle,247
tufa_crt_waited,bench_wake_bank_wakes_per_kcycle,236
tufa_crt_waited,bench_wake_share_req_per_kcycle,937
tufa_crt_waited,bench_wake_share_wakes_per_kcycle,62
tufa_crt_waited,cell_area_um2,13206.4
tufa_crt_waited,core_area_um2,28575.9
tufa_crt_waited,die_area_um2,28575.9
tufa_crt_waited,excepted_endpoints,272
tufa_crt_waited,exceptions,14
tufa_crt_waited,hold_slack_ns,0.012661
tufa_crt_waited,max_delays_ns,5.833
tufa_crt_waited,period_ns,0.833
tufa_crt_waited,power_mw,101.602
tufa_crt_waited,setup_slack_ns,0.034749
tufa_crt_waited,synth_cells,72014
tufa_crt_waited,timed_endpoints,67292
tufa_crt_waited,wire_length_um,827045

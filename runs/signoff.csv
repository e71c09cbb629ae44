name,figure,value
jbs_part,bench_burst_msps,230
jbs_part,bench_egress_msps,115
jbs_part,bench_ingress_msps,115.4
jbs_part,bench_playout_latency_cycles,10
jbs_part,bench_ref_latency_cycles,2
jbs_part,bench_ref_latency_spread_cycles,0
jbs_part,bench_steady_end_ns,46371
jbs_part,bench_steady_start_ns,10736
jbs_part,cell_area_um2,595495
jbs_part,core_area_um2,1.49939e+06
jbs_part,die_area_um2,1.52081e+06
jbs_part,excepted_endpoints,0
jbs_part,exceptions,1
jbs_part,hold_slack_ns,0.047029
jbs_part,period_ns,8.7
jbs_part,power_mw,53.3487
jbs_part,setup_slack_ns,0.163438
jbs_part,synth_cells,26374
jbs_part,timed_endpoints,18928
jbs_part,wire_length_um,1.78119e+06
jbs_top,bench_burst_msps,230
jbs_top,bench_egress_msps,115
jbs_top,bench_ingress_msps,115.4
jbs_top,bench_playout_latency_cycles,10
jbs_top,bench_ref_latency_cycles,2
jbs_top,bench_ref_latency_spread_cycles,0
jbs_top,bench_steady_end_ns,46371
jbs_top,bench_steady_start_ns,10736
jbs_top,cell_area_um2,494629
jbs_top,core_area_um2,7.63968e+06
jbs_top,die_area_um2,7.93146e+06
jbs_top,excepted_endpoints,0
jbs_top,exceptions,2
jbs_top,hold_slack_ns,0.058444
jbs_top,period_ns,8.7
jbs_top,power_mw,253.931
jbs_top,setup_slack_ns,0.155363
jbs_top,synth_cells,20054
jbs_top,timed_endpoints,18227
jbs_top,wire_length_um,2.93771e+06

name,figure,value
bdec,bench_aggregate_bytes_per_cycle,0.4404
bdec,bench_bytes_per_cycle,0.4404
bdec,bench_cases,24
bdec,bench_copy_bytes,8
bdec,bench_copy_rate_lowest,7.984
bdec,bench_cycles,45414
bdec,bench_dict_pct,39.24
bdec,bench_idle_end_ns,61923.1
bdec,bench_idle_start_ns,56923.1
bdec,bench_jobs,1
bdec,bench_literal_pct,6.62
bdec,bench_most_outstanding_bursts,2
bdec,bench_output_bytes,20000
bdec,bench_reset_outstanding_bursts,2
bdec,bench_slow_jobs,1
bdec,bench_split_bursts,29
bdec,bench_work_end_ns,56825.6
bdec,bench_work_start_ns,58.125
bdec,cell_area_um2,9903.63
bdec,core_area_um2,57404.8
bdec,die_area_um2,59559.7
bdec,excepted_endpoints,0
bdec,exceptions,2
bdec,hold_slack_ns,0.005531
bdec,period_ns,1.25
bdec,power_mw,83.8764
bdec,setup_slack_ns,0.017286
bdec,synth_cells,70874
bdec,timed_endpoints,37634
bdec,wire_length_um,727734
bdec_narrow,bench_aggregate_bytes_per_cycle,0.4404
bdec_narrow,bench_bytes_per_cycle,0.4404
bdec_narrow,bench_cases,24
bdec_narrow,bench_copy_bytes,8
bdec_narrow,bench_copy_rate_lowest,7.984
bdec_narrow,bench_cycles,45414
bdec_narrow,bench_dict_pct,39.24
bdec_narrow,bench_idle_end_ns,61923.1
bdec_narrow,bench_idle_start_ns,56923.1
bdec_narrow,bench_jobs,1
bdec_narrow,bench_literal_pct,6.62
bdec_narrow,bench_most_outstanding_bursts,2
bdec_narrow,bench_output_bytes,20000
bdec_narrow,bench_reset_outstanding_bursts,2
bdec_narrow,bench_slow_jobs,1
bdec_narrow,bench_split_bursts,29
bdec_narrow,bench_work_end_ns,56825.6
bdec_narrow,bench_work_start_ns,58.125
bdec_narrow,cell_area_um2,9581.66
bdec_narrow,core_area_um2,51292.9
bdec_narrow,die_area_um2,53290.2
bdec_narrow,excepted_endpoints,0
bdec_narrow,exceptions,2
bdec_narrow,hold_slack_ns,0.009797
bdec_narrow,period_ns,1.25
bdec_narrow,power_mw,81.2865
bdec_narrow,setup_slack_ns,0.01542
bdec_narrow,synth_cells,70874
bdec_narrow,timed_endpoints,37634
bdec_narrow,wire_length_um,708339

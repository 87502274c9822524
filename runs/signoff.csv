name,figure,value
bdec,bench_bytes_per_cycle,0.6098
bdec,bench_cases,24
bdec,bench_copy_bytes,8
bdec,bench_cycles,32799
bdec,bench_dict_pct,22.74
bdec,bench_idle_end_ns,46143.1
bdec,bench_idle_start_ns,41143.1
bdec,bench_literal_pct,10
bdec,bench_most_outstanding_bursts,2
bdec,bench_output_bytes,20000
bdec,bench_reset_outstanding_bursts,2
bdec,bench_split_bursts,29
bdec,bench_work_end_ns,41056.9
bdec,bench_work_start_ns,58.125
bdec,cell_area_um2,9873.3
bdec,core_area_um2,57404.8
bdec,die_area_um2,59559.7
bdec,excepted_endpoints,0
bdec,exceptions,2
bdec,hold_slack_ns,0.005723
bdec,period_ns,1.25
bdec,power_mw,83.4383
bdec,setup_slack_ns,0.012149
bdec,synth_cells,70807
bdec,timed_endpoints,37634
bdec,wire_length_um,719797
bdec_narrow,bench_bytes_per_cycle,0.6098
bdec_narrow,bench_cases,24
bdec_narrow,bench_copy_bytes,8
bdec_narrow,bench_cycles,32799
bdec_narrow,bench_dict_pct,22.74
bdec_narrow,bench_idle_end_ns,46143.1
bdec_narrow,bench_idle_start_ns,41143.1
bdec_narrow,bench_literal_pct,10
bdec_narrow,bench_most_outstanding_bursts,2
bdec_narrow,bench_output_bytes,20000
bdec_narrow,bench_reset_outstanding_bursts,2
bdec_narrow,bench_split_bursts,29
bdec_narrow,bench_work_end_ns,41056.9
bdec_narrow,bench_work_start_ns,58.125
bdec_narrow,cell_area_um2,9738.13
bdec_narrow,core_area_um2,51319.1
bdec_narrow,die_area_um2,53317
bdec_narrow,excepted_endpoints,0
bdec_narrow,exceptions,2
bdec_narrow,hold_slack_ns,0.00309
bdec_narrow,period_ns,1.25
bdec_narrow,power_mw,82.7553
bdec_narrow,setup_slack_ns,0.016438
bdec_narrow,synth_cells,70807
bdec_narrow,timed_endpoints,37634
bdec_narrow,wire_length_um,720445

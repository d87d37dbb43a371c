name,figure,value
rf_sched,bench_hit_latency_cycles,6
rf_sched,bench_miss_latency_cycles,6
rf_sched,bench_peak_ipc_pct,100
rf_sched,bench_result_stream_ipc_pct,66
rf_sched,bench_result_stream_stall_cycles,293
rf_sched,bench_sustained_ipc_pct,47
rf_sched,bench_workload_stall_cycles,2178
rf_sched,cell_area_um2,3621.74
rf_sched,core_area_um2,5361.01
rf_sched,die_area_um2,5689.96
rf_sched,excepted_endpoints,0
rf_sched,exceptions,1
rf_sched,hold_slack_ns,0.000136
rf_sched,period_ns,1.111
rf_sched,power_mw,9.79039
rf_sched,setup_slack_ns,0.001438
rf_sched,synth_cells,21963
rf_sched,timed_endpoints,18114
rf_sched,wire_length_um,181864
rf_slice,bench_hit_latency_cycles,6
rf_slice,bench_miss_latency_cycles,6
rf_slice,bench_peak_ipc_pct,100
rf_slice,bench_result_stream_ipc_pct,66
rf_slice,bench_result_stream_stall_cycles,293
rf_slice,bench_sustained_ipc_pct,47
rf_slice,bench_workload_stall_cycles,2178
rf_slice,cell_area_um2,6782.82
rf_slice,core_area_um2,29765.6
rf_slice,die_area_um2,30085.7
rf_slice,excepted_endpoints,0
rf_slice,exceptions,1
rf_slice,hold_slack_ns,0.000164
rf_slice,period_ns,1.111
rf_slice,power_mw,56.2625
rf_slice,setup_slack_ns,0.008091
rf_slice,synth_cells,34288
rf_slice,timed_endpoints,36824
rf_slice,wire_length_um,860287
sopris_rf,bench_hit_latency_cycles,6
sopris_rf,bench_miss_latency_cycles,6
sopris_rf,bench_peak_ipc_pct,100
sopris_rf,bench_result_stream_ipc_pct,66
sopris_rf,bench_result_stream_stall_cycles,293
sopris_rf,bench_sustained_ipc_pct,47
sopris_rf,bench_workload_stall_cycles,2178
sopris_rf,cell_area_um2,2531.77
sopris_rf,core_area_um2,144699
sopris_rf,die_area_um2,145059
sopris_rf,excepted_endpoints,292
sopris_rf,exceptions,13
sopris_rf,hold_slack_ns,-0.013204
sopris_rf,max_delays_ns,1
sopris_rf,period_ns,1.111
sopris_rf,power_mw,246.018
sopris_rf,setup_slack_ns,0.019262
sopris_rf,synth_cells,5644
sopris_rf,timed_endpoints,20518
sopris_rf,wire_length_um,415635

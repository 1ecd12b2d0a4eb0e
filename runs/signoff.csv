name,figure,value
sge_batch,bench_clustered_lines_per_cycle,4
sge_batch,bench_cycles,1838
sge_batch,bench_in_lines_per_cycle,4
sge_batch,bench_latency_cycles,11
sge_batch,bench_uneven_lines_per_cycle,4
sge_batch,bench_window_end_ns,1554
sge_batch,bench_window_start_ns,442.7
sge_batch,cell_area_um2,2753.91
sge_batch,core_area_um2,9463.29
sge_batch,die_area_um2,10012.4
sge_batch,excepted_endpoints,0
sge_batch,exceptions,2
sge_batch,hold_slack_ns,0.004593
sge_batch,period_ns,0.889
sge_batch,power_mw,87.5024
sge_batch,setup_slack_ns,0.001015
sge_batch,synth_cells,11838
sge_batch,timed_endpoints,14684
sge_batch,wire_length_um,362429
sge_slice,bench_clustered_lines_per_cycle,4
sge_slice,bench_cycles,1838
sge_slice,bench_in_lines_per_cycle,4
sge_slice,bench_latency_cycles,11
sge_slice,bench_uneven_lines_per_cycle,4
sge_slice,bench_window_end_ns,1554
sge_slice,bench_window_start_ns,442.7
sge_slice,cell_area_um2,4831.61
sge_slice,core_area_um2,16250.4
sge_slice,die_area_um2,16808
sge_slice,excepted_endpoints,0
sge_slice,exceptions,2
sge_slice,hold_slack_ns,0.009413
sge_slice,period_ns,0.889
sge_slice,power_mw,32.2052
sge_slice,setup_slack_ns,0.036083
sge_slice,synth_cells,25002
sge_slice,timed_endpoints,31656
sge_slice,wire_length_um,209781

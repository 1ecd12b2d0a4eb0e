name,figure,value
sge_batch,bench_clustered_lines_per_cycle,4
sge_batch,bench_cycles,1838
sge_batch,bench_in_lines_per_cycle,4
sge_batch,bench_latency_cycles,11
sge_batch,bench_uneven_lines_per_cycle,4
sge_batch,bench_window_end_ns,1554
sge_batch,bench_window_start_ns,442.7
sge_batch,cell_area_um2,2546
sge_batch,core_area_um2,9304.66
sge_batch,die_area_um2,9846.34
sge_batch,excepted_endpoints,0
sge_batch,exceptions,2
sge_batch,hold_slack_ns,0.008028
sge_batch,period_ns,0.889
sge_batch,power_mw,87.155
sge_batch,setup_slack_ns,0.036061
sge_batch,synth_cells,11775
sge_batch,timed_endpoints,14706
sge_batch,wire_length_um,366545
sge_slice,bench_clustered_lines_per_cycle,4
sge_slice,bench_cycles,1838
sge_slice,bench_in_lines_per_cycle,4
sge_slice,bench_latency_cycles,11
sge_slice,bench_uneven_lines_per_cycle,4
sge_slice,bench_window_end_ns,1554
sge_slice,bench_window_start_ns,442.7
sge_slice,cell_area_um2,4626.77
sge_slice,core_area_um2,15492.8
sge_slice,die_area_um2,16037.4
sge_slice,excepted_endpoints,0
sge_slice,exceptions,2
sge_slice,hold_slack_ns,0.006202
sge_slice,period_ns,0.889
sge_slice,power_mw,31.738
sge_slice,setup_slack_ns,0.053354
sge_slice,synth_cells,24969
sge_slice,timed_endpoints,31688
sge_slice,wire_length_um,215128
sge_top,bench_clustered_lines_per_cycle,4
sge_top,bench_cycles,1838
sge_top,bench_in_lines_per_cycle,4
sge_top,bench_latency_cycles,11
sge_top,bench_uneven_lines_per_cycle,4
sge_top,bench_window_end_ns,1554
sge_top,bench_window_start_ns,442.7
sge_top,cell_area_um2,1210.91
sge_top,core_area_um2,103273
sge_top,die_area_um2,104715
sge_top,excepted_endpoints,4
sge_top,exceptions,4
sge_top,hold_slack_ns,0.006058
sge_top,max_delays_ns,0.889
sge_top,period_ns,0.889
sge_top,power_mw,130.445
sge_top,setup_slack_ns,0.026814
sge_top,synth_cells,2673
sge_top,timed_endpoints,13822
sge_top,wire_length_um,405857
sge_top_eco,bench_clustered_lines_per_cycle,4
sge_top_eco,bench_cycles,1838
sge_top_eco,bench_in_lines_per_cycle,4
sge_top_eco,bench_latency_cycles,11
sge_top_eco,bench_uneven_lines_per_cycle,4
sge_top_eco,bench_window_end_ns,1554
sge_top_eco,bench_window_start_ns,442.7
sge_top_eco,cell_area_um2,1210.91
sge_top_eco,core_area_um2,103273
sge_top_eco,die_area_um2,104715
sge_top_eco,excepted_endpoints,4
sge_top_eco,exceptions,4
sge_top_eco,hold_slack_ns,0.006799
sge_top_eco,max_delays_ns,0.889
sge_top_eco,period_ns,0.889
sge_top_eco,power_mw,130.445
sge_top_eco,setup_slack_ns,0.008121
sge_top_eco,synth_cells,2740
sge_top_eco,timed_endpoints,13822
sge_top_eco,wire_length_um,406308

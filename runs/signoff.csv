name,figure,value
sge_batch,bench_clustered_lines_per_cycle,4
sge_batch,bench_cycles,1839
sge_batch,bench_in_lines_per_cycle,4
sge_batch,bench_latency_cycles,11
sge_batch,bench_short_gather_lines_per_cycle,4
sge_batch,bench_uneven_lines_per_cycle,4
sge_batch,bench_window_end_ns,1554.9
sge_batch,bench_window_start_ns,443.6
sge_batch,cell_area_um2,2521.09
sge_batch,core_area_um2,9304.66
sge_batch,die_area_um2,9846.34
sge_batch,excepted_endpoints,0
sge_batch,exceptions,1
sge_batch,hold_slack_ns,0.01308
sge_batch,period_ns,0.889
sge_batch,power_mw,87.5862
sge_batch,setup_slack_ns,0.067111
sge_batch,synth_cells,11682
sge_batch,timed_endpoints,17765
sge_batch,wire_length_um,371483
sge_batch_1200,bench_clustered_lines_per_cycle,4
sge_batch_1200,bench_cycles,1839
sge_batch_1200,bench_in_lines_per_cycle,4
sge_batch_1200,bench_latency_cycles,11
sge_batch_1200,bench_short_gather_lines_per_cycle,4
sge_batch_1200,bench_uneven_lines_per_cycle,4
sge_batch_1200,bench_window_end_ns,1456.9
sge_batch_1200,bench_window_start_ns,415.7
sge_batch_1200,cell_area_um2,2521.09
sge_batch_1200,core_area_um2,9304.66
sge_batch_1200,die_area_um2,9846.34
sge_batch_1200,excepted_endpoints,0
sge_batch_1200,exceptions,1
sge_batch_1200,hold_slack_ns,0.01308
sge_batch_1200,period_ns,0.833
sge_batch_1200,power_mw,92.1421
sge_batch_1200,setup_slack_ns,0.039111
sge_batch_1200,synth_cells,11682
sge_batch_1200,timed_endpoints,17765
sge_batch_1200,wire_length_um,371483
sge_slice,bench_clustered_lines_per_cycle,4
sge_slice,bench_cycles,1839
sge_slice,bench_in_lines_per_cycle,4
sge_slice,bench_latency_cycles,11
sge_slice,bench_short_gather_lines_per_cycle,4
sge_slice,bench_uneven_lines_per_cycle,4
sge_slice,bench_window_end_ns,1554.9
sge_slice,bench_window_start_ns,443.6
sge_slice,cell_area_um2,4954.27
sge_slice,core_area_um2,15492.8
sge_slice,die_area_um2,16037.4
sge_slice,excepted_endpoints,0
sge_slice,exceptions,1
sge_slice,hold_slack_ns,0.003677
sge_slice,period_ns,0.889
sge_slice,power_mw,32.3273
sge_slice,setup_slack_ns,0.068979
sge_slice,synth_cells,27338
sge_slice,timed_endpoints,42006
sge_slice,wire_length_um,221627
sge_slice_1200,bench_clustered_lines_per_cycle,4
sge_slice_1200,bench_cycles,1839
sge_slice_1200,bench_in_lines_per_cycle,4
sge_slice_1200,bench_latency_cycles,11
sge_slice_1200,bench_short_gather_lines_per_cycle,4
sge_slice_1200,bench_uneven_lines_per_cycle,4
sge_slice_1200,bench_window_end_ns,1456.9
sge_slice_1200,bench_window_start_ns,415.7
sge_slice_1200,cell_area_um2,4954.27
sge_slice_1200,core_area_um2,15492.8
sge_slice_1200,die_area_um2,16037.4
sge_slice_1200,excepted_endpoints,0
sge_slice_1200,exceptions,1
sge_slice_1200,hold_slack_ns,0.003677
sge_slice_1200,period_ns,0.833
sge_slice_1200,power_mw,34.0544
sge_slice_1200,setup_slack_ns,0.033953
sge_slice_1200,synth_cells,27338
sge_slice_1200,timed_endpoints,42006
sge_slice_1200,wire_length_um,221627
sge_top,bench_clustered_lines_per_cycle,4
sge_top,bench_cycles,1839
sge_top,bench_in_lines_per_cycle,4
sge_top,bench_latency_cycles,11
sge_top,bench_short_gather_lines_per_cycle,4
sge_top,bench_uneven_lines_per_cycle,4
sge_top,bench_window_end_ns,1554.9
sge_top,bench_window_start_ns,443.6
sge_top,cell_area_um2,1280.08
sge_top,core_area_um2,103273
sge_top,die_area_um2,104715
sge_top,excepted_endpoints,4
sge_top,exceptions,3
sge_top,hold_slack_ns,0.004582
sge_top,max_delays_ns,0.889
sge_top,period_ns,0.889
sge_top,power_mw,131.451
sge_top,setup_slack_ns,0.083197
sge_top,synth_cells,3000
sge_top,timed_endpoints,15501
sge_top,wire_length_um,406632
sge_top_1200,bench_clustered_lines_per_cycle,4
sge_top_1200,bench_cycles,1839
sge_top_1200,bench_in_lines_per_cycle,4
sge_top_1200,bench_latency_cycles,11
sge_top_1200,bench_short_gather_lines_per_cycle,4
sge_top_1200,bench_uneven_lines_per_cycle,4
sge_top_1200,bench_window_end_ns,1456.9
sge_top_1200,bench_window_start_ns,415.7
sge_top_1200,cell_area_um2,1280.08
sge_top_1200,core_area_um2,103273
sge_top_1200,die_area_um2,104715
sge_top_1200,excepted_endpoints,4
sge_top_1200,exceptions,3
sge_top_1200,hold_slack_ns,0.004582
sge_top_1200,max_delays_ns,0.833
sge_top_1200,period_ns,0.833
sge_top_1200,power_mw,137.699
sge_top_1200,setup_slack_ns,0.027197
sge_top_1200,synth_cells,3000
sge_top_1200,timed_endpoints,15501
sge_top_1200,wire_length_um,406632

name,figure,value
bfe_slice,bench_copy_interval_cycles,2
bfe_slice,bench_first_copy_latency_cycles,14
bfe_slice,bench_head_interval_cycles,4
bfe_slice,bench_sustained_end_ns,1417.3
bfe_slice,bench_sustained_start_ns,834.9
bfe_slice,cell_area_um2,11476.5
bfe_slice,core_area_um2,32122.7
bfe_slice,die_area_um2,33237.7
bfe_slice,excepted_endpoints,4
bfe_slice,exceptions,7
bfe_slice,hold_slack_ns,-0.000884
bfe_slice,max_delays_ns,0.909
bfe_slice,period_ns,0.909
bfe_slice,power_mw,46.4031
bfe_slice,setup_slack_ns,-0.110163
bfe_slice,synth_cells,56822
bfe_slice,timed_endpoints,59930
bfe_slice,wire_length_um,914597
bfe_top,bench_copy_interval_cycles,2
bfe_top,bench_cycles,6918
bfe_top,bench_first_copy_latency_cycles,15
bfe_top,bench_head_interval_cycles,4
bfe_top,bench_virus_end_ns,5790
bfe_top,bench_virus_start_ns,5302
bfe_top,cell_area_um2,10613.4
bfe_top,core_area_um2,336790
bfe_top,die_area_um2,339630
bfe_top,excepted_endpoints,28
bfe_top,exceptions,7
bfe_top,hold_slack_ns,-0.070721
bfe_top,max_delays_ns,0.909
bfe_top,period_ns,0.909
bfe_top,power_mw,429.937
bfe_top,setup_slack_ns,-0.17014
bfe_top,synth_cells,44414
bfe_top,timed_endpoints,77301
bfe_top,wire_length_um,1.81449e+06

name,figure,value
bfe_slice,bench_copy_interval_cycles,2
bfe_slice,bench_first_copy_latency_cycles,14
bfe_slice,bench_head_interval_cycles,4
bfe_slice,bench_sustained_end_ns,1417.3
bfe_slice,bench_sustained_start_ns,834.9
bfe_slice,cell_area_um2,8966.06
bfe_slice,core_area_um2,29742.7
bfe_slice,die_area_um2,30816.3
bfe_slice,excepted_endpoints,4
bfe_slice,exceptions,7
bfe_slice,hold_slack_ns,-0.054482
bfe_slice,max_delays_ns,0.909
bfe_slice,period_ns,0.909
bfe_slice,power_mw,44.8455
bfe_slice,setup_slack_ns,-0.291551
bfe_slice,synth_cells,53487
bfe_slice,timed_endpoints,49318
bfe_slice,wire_length_um,832522

name,figure,value
jsu_sector,bench_dropped_records,0
jsu_sector,bench_event_interval_cycles,432
jsu_sector,bench_latency_cycles,197
jsu_sector,cell_area_um2,3282.05
jsu_sector,core_area_um2,9636.8
jsu_sector,die_area_um2,10068.4
jsu_sector,excepted_endpoints,0
jsu_sector,exceptions,2
jsu_sector,hold_slack_ns,0.013709
jsu_sector,period_ns,1.0396
jsu_sector,power_mw,49.9534
jsu_sector,setup_slack_ns,0.037305
jsu_sector,synth_cells,18921
jsu_sector,timed_endpoints,16950
jsu_sector,wire_length_um,163462
jsu_top,bench_dropped_records,0
jsu_top,bench_event_interval_cycles,432
jsu_top,bench_latency_cycles,197
jsu_top,cell_area_um2,10435.9
jsu_top,core_area_um2,116264
jsu_top,die_area_um2,117834
jsu_top,excepted_endpoints,24
jsu_top,exceptions,6
jsu_top,hold_slack_ns,0.010377
jsu_top,max_delays_ns,11.0396
jsu_top,period_ns,1.0396
jsu_top,power_mw,422.305
jsu_top,setup_slack_ns,0.027013
jsu_top,synth_cells,51489
jsu_top,timed_endpoints,56820
jsu_top,wire_length_um,748584

name,figure,value
jsu_sector,bench_dropped_records,0
jsu_sector,bench_event_interval_cycles,432
jsu_sector,bench_latency_cycles,197
jsu_sector,cell_area_um2,3324.09
jsu_sector,core_area_um2,9843.25
jsu_sector,die_area_um2,10277.2
jsu_sector,excepted_endpoints,0
jsu_sector,exceptions,2
jsu_sector,hold_slack_ns,0.010132
jsu_sector,period_ns,1.0396
jsu_sector,power_mw,49.9249
jsu_sector,setup_slack_ns,0.040557
jsu_sector,synth_cells,18957
jsu_sector,timed_endpoints,16950
jsu_sector,wire_length_um,183351
jsu_top,bench_dropped_records,0
jsu_top,bench_event_interval_cycles,432
jsu_top,bench_latency_cycles,197
jsu_top,cell_area_um2,10415.9
jsu_top,core_area_um2,115262
jsu_top,die_area_um2,116767
jsu_top,excepted_endpoints,24
jsu_top,exceptions,6
jsu_top,hold_slack_ns,0.009882
jsu_top,max_delays_ns,11.0396
jsu_top,period_ns,1.0396
jsu_top,power_mw,422.163
jsu_top,setup_slack_ns,0.018257
jsu_top,synth_cells,51404
jsu_top,timed_endpoints,56818
jsu_top,wire_length_um,726715

name,figure,value
rampion,bench_cycles,4607
rampion,bench_dirty_latency,13
rampion,bench_line_rate,1
rampion,bench_local_rate,1
rampion,bench_snoop_latency,11
rampion,bench_snoop_rate,1
rampion,cell_area_um2,5185.27
rampion,core_area_um2,395362
rampion,die_area_um2,396048
rampion,excepted_endpoints,654
rampion,exceptions,17
rampion,hold_slack_ns,0.005116
rampion,max_delays_ns,10.8888
rampion,period_ns,0.8888
rampion,power_mw,248.595
rampion,setup_slack_ns,0.002885
rampion,synth_cells,24424
rampion,timed_endpoints,27264
rampion,wire_length_um,850904
rampion_slice,bench_cycles,4607
rampion_slice,bench_dirty_latency,13
rampion_slice,bench_line_rate,1
rampion_slice,bench_local_rate,1
rampion_slice,bench_snoop_latency,11
rampion_slice,bench_snoop_rate,1
rampion_slice,cell_area_um2,4010.94
rampion_slice,core_area_um2,12410.5
rampion_slice,die_area_um2,12481.4
rampion_slice,excepted_endpoints,0
rampion_slice,exceptions,2
rampion_slice,hold_slack_ns,0.011249
rampion_slice,period_ns,0.8888
rampion_slice,power_mw,20.5329
rampion_slice,setup_slack_ns,0.020279
rampion_slice,synth_cells,25486
rampion_slice,timed_endpoints,17390
rampion_slice,wire_length_um,238176

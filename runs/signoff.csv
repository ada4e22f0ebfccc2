name,figure,value
rampion_slice,bench_cycles,4483
rampion_slice,bench_dirty_latency,12
rampion_slice,bench_line_rate,1
rampion_slice,bench_local_rate,1
rampion_slice,bench_snoop_latency,10
rampion_slice,bench_snoop_rate,1
rampion_slice,cell_area_um2,4010.94
rampion_slice,core_area_um2,12410.5
rampion_slice,die_area_um2,12481.4
rampion_slice,excepted_endpoints,0
rampion_slice,exceptions,2
rampion_slice,hold_slack_ns,0.011249
rampion_slice,period_ns,0.8888
rampion_slice,power_mw,20.2173
rampion_slice,setup_slack_ns,0.020279
rampion_slice,synth_cells,25486
rampion_slice,timed_endpoints,17390
rampion_slice,wire_length_um,238176

name,figure,value
hj_lane,bench_cold_latency_cycles,13
hj_lane,bench_probes_per_cycle,3.96
hj_lane,cell_area_um2,3192.01
hj_lane,core_area_um2,12773.8
hj_lane,die_area_um2,13297.5
hj_lane,excepted_endpoints,400
hj_lane,exceptions,10
hj_lane,hold_slack_ns,0.006853
hj_lane,max_delays_ns,0.938
hj_lane,period_ns,0.938
hj_lane,power_mw,26.1494
hj_lane,setup_slack_ns,0.022227
hj_lane,synth_cells,17926
hj_lane,timed_endpoints,17470
hj_lane,wire_length_um,127760
mariestad_hj,bench_cold_latency_cycles,13
mariestad_hj,bench_probes_per_cycle,3.96
mariestad_hj,cell_area_um2,11309.2
mariestad_hj,core_area_um2,175724
mariestad_hj,die_area_um2,177909
mariestad_hj,excepted_endpoints,316
mariestad_hj,exceptions,11
mariestad_hj,hold_slack_ns,0.005559
mariestad_hj,max_delays_ns,0.938
mariestad_hj,period_ns,0.938
mariestad_hj,power_mw,231.87
mariestad_hj,setup_slack_ns,0.006107
mariestad_hj,synth_cells,43766
mariestad_hj,timed_endpoints,63946
mariestad_hj,wire_length_um,870479

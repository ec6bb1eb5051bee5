name,figure,value
hj_lane,bench_cold_latency_cycles,13
hj_lane,bench_probes_per_cycle,3.96
hj_lane,cell_area_um2,3192.04
hj_lane,core_area_um2,12773.8
hj_lane,die_area_um2,13297.5
hj_lane,excepted_endpoints,400
hj_lane,exceptions,10
hj_lane,hold_slack_ns,0.006239
hj_lane,max_delays_ns,0.938
hj_lane,period_ns,0.938
hj_lane,power_mw,26.1484
hj_lane,setup_slack_ns,0.016404
hj_lane,synth_cells,17926
hj_lane,timed_endpoints,17470
hj_lane,wire_length_um,127753

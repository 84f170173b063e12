name,figure,value
csx,bench_hair_cycles_per_curve,5
csx,bench_lanes,1
csx,bench_unsplit_latency_cycles,17
csx,cell_area_um2,10121.7
csx,core_area_um2,23951.8
csx,die_area_um2,25307.7
csx,excepted_endpoints,412
csx,exceptions,12
csx,hair_lane_cycles_per_curve,5
csx,hold_slack_ns,0.012895
csx,max_delays_ns,0.909
csx,period_ns,0.909
csx,power_mw,75.2418
csx,setup_slack_ns,0.038856
csx,synth_cells,58644
csx,timed_endpoints,48350
csx,wire_length_um,639948

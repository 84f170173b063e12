name,figure,value
csx,bench_hair_cycles_per_curve,5
csx,bench_lanes,1
csx,bench_unsplit_latency_cycles,17
csx,cell_area_um2,9091.26
csx,core_area_um2,21919
csx,die_area_um2,22063.4
csx,excepted_endpoints,412
csx,exceptions,12
csx,hair_lane_cycles_per_curve,5
csx,hold_slack_ns,0.007452
csx,max_delays_ns,0.909
csx,period_ns,0.909
csx,power_mw,72.0896
csx,setup_slack_ns,0.041139
csx,synth_cells,53541
csx,timed_endpoints,48350
csx,wire_length_um,582424
csx-eco,bench_hair_cycles_per_curve,5
csx-eco,bench_lanes,1
csx-eco,bench_unsplit_latency_cycles,17
csx-eco,cell_area_um2,9092.99
csx-eco,core_area_um2,21919
csx-eco,die_area_um2,22063.4
csx-eco,excepted_endpoints,416
csx-eco,exceptions,12
csx-eco,hair_lane_cycles_per_curve,5
csx-eco,hold_slack_ns,0.007458
csx-eco,max_delays_ns,0.909
csx-eco,period_ns,0.909
csx-eco,power_mw,72.0921
csx-eco,setup_slack_ns,0.041139
csx-eco,synth_cells,54221
csx-eco,timed_endpoints,48362
csx-eco,wire_length_um,582729

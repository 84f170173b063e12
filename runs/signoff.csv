name,figure,value
csx,bench_hair_cycles_per_curve,5
csx,bench_lanes,1
csx,bench_unsplit_latency_cycles,17
csx,cell_area_um2,9651.86
csx,core_area_um2,21919
csx,die_area_um2,22063.4
csx,excepted_endpoints,416
csx,exceptions,12
csx,hair_lane_cycles_per_curve,5
csx,hold_slack_ns,0.011351
csx,max_delays_ns,0.909
csx,period_ns,0.909
csx,power_mw,73.7133
csx,setup_slack_ns,0.07379
csx,synth_cells,53605
csx,timed_endpoints,48362
csx,wire_length_um,565519
csx-1g2,bench_hair_cycles_per_curve,5
csx-1g2,bench_lanes,1
csx-1g2,bench_unsplit_latency_cycles,17
csx-1g2,cell_area_um2,9651.86
csx-1g2,core_area_um2,21919
csx-1g2,die_area_um2,22063.4
csx-1g2,excepted_endpoints,416
csx-1g2,exceptions,12
csx-1g2,hair_lane_cycles_per_curve,5
csx-1g2,hold_slack_ns,0.011351
csx-1g2,max_delays_ns,0.833
csx-1g2,period_ns,0.833
csx-1g2,power_mw,79.1933
csx-1g2,setup_slack_ns,0.031391
csx-1g2,synth_cells,53605
csx-1g2,timed_endpoints,48362
csx-1g2,wire_length_um,565519
csx-2l,bench_hair_cycles_per_curve,2.5
csx-2l,bench_lanes,2
csx-2l,bench_unsplit_latency_cycles,17
csx-2l,cell_area_um2,13848.9
csx-2l,core_area_um2,33927.2
csx-2l,die_area_um2,34106.4
csx-2l,excepted_endpoints,416
csx-2l,exceptions,12
csx-2l,hair_lane_cycles_per_curve,5
csx-2l,hold_slack_ns,0.008791
csx-2l,max_delays_ns,0.909
csx-2l,period_ns,0.909
csx-2l,power_mw,87.4288
csx-2l,setup_slack_ns,0.026705
csx-2l,synth_cells,71885
csx-2l,timed_endpoints,68068
csx-2l,wire_length_um,951347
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

name,figure,value
aca_frontend,bench_descriptors_per_cycle,1
aca_frontend,bench_return_latency_cycles,11
aca_frontend,bench_sweep_cycles,5402
aca_frontend,cell_area_um2,2202.98
aca_frontend,core_area_um2,4870.42
aca_frontend,die_area_um2,5029.58
aca_frontend,excepted_endpoints,0
aca_frontend,exceptions,4
aca_frontend,hold_slack_ns,0.001593
aca_frontend,period_ns,0.8
aca_frontend,power_mw,37.6556
aca_frontend,setup_slack_ns,0.001363
aca_frontend,synth_cells,12717
aca_frontend,timed_endpoints,10024
aca_frontend,wire_length_um,92333.3
aca_frontend-b0,bench_descriptors_per_cycle,1
aca_frontend-b0,bench_return_latency_cycles,11
aca_frontend-b0,bench_sweep_cycles,5402
aca_frontend-b0,cell_area_um2,2436.68
aca_frontend-b0,core_area_um2,4870.42
aca_frontend-b0,die_area_um2,5029.58
aca_frontend-b0,excepted_endpoints,0
aca_frontend-b0,exceptions,4
aca_frontend-b0,hold_slack_ns,0.002649
aca_frontend-b0,period_ns,0.8
aca_frontend-b0,power_mw,36.6925
aca_frontend-b0,setup_slack_ns,0.002701
aca_frontend-b0,synth_cells,14004
aca_frontend-b0,timed_endpoints,11540
aca_frontend-b0,wire_length_um,99004.5
aca_tile,bench_descriptors_per_cycle,1
aca_tile,bench_return_latency_cycles,11
aca_tile,bench_sweep_cycles,5402
aca_tile,cell_area_um2,2178.35
aca_tile,core_area_um2,8036.96
aca_tile,die_area_um2,8232.1
aca_tile,excepted_endpoints,0
aca_tile,exceptions,4
aca_tile,hold_slack_ns,0.007661
aca_tile,period_ns,0.8
aca_tile,power_mw,83.4963
aca_tile,setup_slack_ns,0.001565
aca_tile,synth_cells,14494
aca_tile,timed_endpoints,10584
aca_tile,wire_length_um,118341
aca_tile-b0,bench_descriptors_per_cycle,1
aca_tile-b0,bench_return_latency_cycles,11
aca_tile-b0,bench_sweep_cycles,5402
aca_tile-b0,cell_area_um2,2385.48
aca_tile-b0,core_area_um2,8036.96
aca_tile-b0,die_area_um2,8232.1
aca_tile-b0,excepted_endpoints,0
aca_tile-b0,exceptions,4
aca_tile-b0,hold_slack_ns,0.01072
aca_tile-b0,period_ns,0.8
aca_tile-b0,power_mw,83.578
aca_tile-b0,setup_slack_ns,0.002837
aca_tile-b0,synth_cells,15797
aca_tile-b0,timed_endpoints,11956
aca_tile-b0,wire_length_um,122915
aca_top,bench_descriptors_per_cycle,1
aca_top,bench_return_latency_cycles,11
aca_top,bench_sweep_cycles,5402
aca_top,cell_area_um2,2796.72
aca_top,core_area_um2,66612.9
aca_top,die_area_um2,68216
aca_top,excepted_endpoints,424
aca_top,exceptions,18
aca_top,hold_slack_ns,0.005992
aca_top,max_delays_ns,10.8
aca_top,period_ns,0.8
aca_top,power_mw,376.97
aca_top,setup_slack_ns,0.008195
aca_top,synth_cells,12306
aca_top,timed_endpoints,16492
aca_top,wire_length_um,164090
aca_top-b0,bench_descriptors_per_cycle,1
aca_top-b0,bench_return_latency_cycles,11
aca_top-b0,bench_sweep_cycles,5402
aca_top-b0,cell_area_um2,2890.16
aca_top-b0,core_area_um2,66612.9
aca_top-b0,die_area_um2,68216
aca_top-b0,excepted_endpoints,424
aca_top-b0,exceptions,16
aca_top-b0,hold_slack_ns,0.009669
aca_top-b0,max_delays_ns,10.8
aca_top-b0,period_ns,0.8
aca_top-b0,power_mw,376.201
aca_top-b0,setup_slack_ns,0.00288
aca_top-b0,synth_cells,13568
aca_top-b0,timed_endpoints,17588
aca_top-b0,wire_length_um,189350

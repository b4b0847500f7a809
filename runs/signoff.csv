name,figure,value
aed_tile,bench_check_units,12
aed_tile,bench_decode_interval_cycles,296
aed_tile,bench_latency_cycles,291
aed_tile,cell_area_um2,3559.71
aed_tile,core_area_um2,5756.26
aed_tile,die_area_um2,5838.49
aed_tile,excepted_endpoints,0
aed_tile,exceptions,4
aed_tile,hold_slack_ns,0.010162
aed_tile,outline_ratio,1.0169
aed_tile,period_ns,0.943
aed_tile,power_mw,6.86629
aed_tile,setup_slack_ns,0.025123
aed_tile,synth_cells,23025
aed_tile,timed_endpoints,14572
aed_tile,wire_length_um,129388
aed_top,bench_check_units,12
aed_top,bench_decode_interval_cycles,296
aed_top,bench_latency_cycles,298
aed_top,cell_area_um2,1969.7
aed_top,core_area_um2,85280.8
aed_top,decode_interval_budget,3456
aed_top,die_area_um2,85280.8
aed_top,excepted_endpoints,28
aed_top,exceptions,9
aed_top,hold_slack_ns,0.007307
aed_top,latency_budget,3432
aed_top,latency_spread,0
aed_top,max_delays_ns,0.47
aed_top,period_ns,0.943
aed_top,power_mw,86.0991
aed_top,setup_slack_ns,0.010527
aed_top,synth_cells,11026
aed_top,timed_endpoints,10698
aed_top,wire_length_um,318910

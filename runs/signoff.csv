name,figure,value
aed_tile,bench_check_units,9
aed_tile,bench_decode_interval_cycles,392
aed_tile,bench_latency_cycles,394
aed_tile,cell_area_um2,3214.92
aed_tile,core_area_um2,5235.97
aed_tile,die_area_um2,5314.41
aed_tile,excepted_endpoints,0
aed_tile,exceptions,4
aed_tile,hold_slack_ns,0.001344
aed_tile,period_ns,0.943
aed_tile,power_mw,5.39469
aed_tile,setup_slack_ns,0.031537
aed_tile,synth_cells,20377
aed_tile,timed_endpoints,13672
aed_tile,wire_length_um,113659

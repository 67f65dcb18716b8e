name,figure,value
bse,bench_cycles_per_estimate,16
bse,bench_row_latency_cycles,7327
bse,bench_row_period_cycles,16384
bse,cell_area_um2,7577.95
bse,core_area_um2,38804.7
bse,die_area_um2,40574.9
bse,excepted_endpoints,30176
bse,exceptions,14
bse,hold_slack_ns,0.010119
bse,max_delays_ns,0.833
bse,period_ns,0.833
bse,power_mw,71.6998
bse,setup_slack_ns,0.014321
bse,synth_cells,38622
bse,timed_endpoints,63290
bse,wire_length_um,423812
bse_1250,bench_cycles_per_estimate,16
bse_1250,bench_row_latency_cycles,7327
bse_1250,bench_row_period_cycles,16384
bse_1250,cell_area_um2,7555.39
bse_1250,core_area_um2,38804.7
bse_1250,die_area_um2,40574.9
bse_1250,excepted_endpoints,30176
bse_1250,exceptions,14
bse_1250,hold_slack_ns,0.010704
bse_1250,max_delays_ns,0.8
bse_1250,period_ns,0.8
bse_1250,power_mw,74.503
bse_1250,setup_slack_ns,0.025382
bse_1250,synth_cells,39223
bse_1250,timed_endpoints,63290
bse_1250,wire_length_um,420634

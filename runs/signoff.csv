name,figure,value
bse,bench_cycles_per_estimate,16
bse,bench_row_latency_cycles,7327
bse,bench_row_period_cycles,16384
bse,cell_area_um2,7360.51
bse,core_area_um2,38804.7
bse,die_area_um2,40574.9
bse,excepted_endpoints,30455
bse,exceptions,14
bse,hold_slack_ns,0.012635
bse,max_delays_ns,0.833
bse,period_ns,0.833
bse,power_mw,71.2253
bse,setup_slack_ns,0.037333
bse,synth_cells,39082
bse,timed_endpoints,63662
bse,wire_length_um,428822
bse_1250,bench_cycles_per_estimate,16
bse_1250,bench_row_latency_cycles,7327
bse_1250,bench_row_period_cycles,16384
bse_1250,cell_area_um2,7360.51
bse_1250,core_area_um2,38804.7
bse_1250,die_area_um2,40574.9
bse_1250,excepted_endpoints,30455
bse_1250,exceptions,14
bse_1250,hold_slack_ns,0.012635
bse_1250,max_delays_ns,0.8
bse_1250,period_ns,0.8
bse_1250,power_mw,74.1197
bse_1250,setup_slack_ns,0.015581
bse_1250,synth_cells,39082
bse_1250,timed_endpoints,63662
bse_1250,wire_length_um,428822
bse_1250_cutoff16,bench_cycles_per_estimate,16
bse_1250_cutoff16,bench_row_latency_cycles,7327
bse_1250_cutoff16,bench_row_period_cycles,16384
bse_1250_cutoff16,cell_area_um2,7631.38
bse_1250_cutoff16,core_area_um2,38804.7
bse_1250_cutoff16,die_area_um2,40574.9
bse_1250_cutoff16,excepted_endpoints,30455
bse_1250_cutoff16,exceptions,14
bse_1250_cutoff16,hold_slack_ns,0.011405
bse_1250_cutoff16,max_delays_ns,0.8
bse_1250_cutoff16,period_ns,0.8
bse_1250_cutoff16,power_mw,74.8927
bse_1250_cutoff16,setup_slack_ns,0.020072
bse_1250_cutoff16,synth_cells,39082
bse_1250_cutoff16,timed_endpoints,63662
bse_1250_cutoff16,wire_length_um,425743
bse_cutoff16,bench_cycles_per_estimate,16
bse_cutoff16,bench_row_latency_cycles,7327
bse_cutoff16,bench_row_period_cycles,16384
bse_cutoff16,cell_area_um2,7631.38
bse_cutoff16,core_area_um2,38804.7
bse_cutoff16,die_area_um2,40574.9
bse_cutoff16,excepted_endpoints,30455
bse_cutoff16,exceptions,14
bse_cutoff16,hold_slack_ns,0.011405
bse_cutoff16,max_delays_ns,0.833
bse_cutoff16,period_ns,0.833
bse_cutoff16,power_mw,71.9781
bse_cutoff16,setup_slack_ns,0.043875
bse_cutoff16,synth_cells,39082
bse_cutoff16,timed_endpoints,63662
bse_cutoff16,wire_length_um,425743
bse_u60,bench_cycles_per_estimate,16
bse_u60,bench_row_latency_cycles,7327
bse_u60,bench_row_period_cycles,16384
bse_u60,cell_area_um2,7217.93
bse_u60,core_area_um2,31028
bse_u60,die_area_um2,32612.9
bse_u60,excepted_endpoints,30404
bse_u60,exceptions,14
bse_u60,hold_slack_ns,0.012856
bse_u60,max_delays_ns,0.833
bse_u60,period_ns,0.833
bse_u60,power_mw,70.806
bse_u60,setup_slack_ns,0.017763
bse_u60,synth_cells,39082
bse_u60,timed_endpoints,63594
bse_u60,wire_length_um,400808

name,figure,value
hbs_cluster,bench_lanes_busy_pct,99.1
hbs_cluster,bench_saturated_from_ns,1345
hbs_cluster,bench_saturated_to_ns,173467
hbs_cluster,bench_workload_cycles,23758
hbs_cluster,cell_area_um2,780865
hbs_cluster,core_area_um2,1.87604e+06
hbs_cluster,die_area_um2,1.91884e+06
hbs_cluster,excepted_endpoints,276
hbs_cluster,exceptions,8
hbs_cluster,hold_slack_ns,0.083879
hbs_cluster,max_delays_ns,47.35
hbs_cluster,period_ns,7.35
hbs_cluster,power_mw,47.324
hbs_cluster,setup_slack_ns,0.564011
hbs_cluster,synth_cells,29784
hbs_cluster,timed_endpoints,33023
hbs_cluster,wire_length_um,3.00458e+06
hbs_top,bench_keygen_cycles,23743
hbs_top,bench_keygen_second_cycles,46647
hbs_top,bench_saturated_cycles,46243
hbs_top,bench_saturated_from_ns,2499
hbs_top,bench_saturated_to_ns,342385
hbs_top,cell_area_um2,977461
hbs_top,core_area_um2,3.02067e+07
hbs_top,die_area_um2,3.04613e+07
hbs_top,excepted_endpoints,14450
hbs_top,exceptions,20
hbs_top,hold_slack_ns,0.082627
hbs_top,max_delays_ns,67.35
hbs_top,period_ns,7.35
hbs_top,power_mw,236.568
hbs_top,setup_slack_ns,0.093557
hbs_top,synth_cells,34092
hbs_top,timed_endpoints,44152
hbs_top,wire_length_um,9.82274e+06
hbs_top_eco,bench_keygen_cycles,23743
hbs_top_eco,bench_keygen_second_cycles,46647
hbs_top_eco,bench_saturated_cycles,46243
hbs_top_eco,bench_saturated_from_ns,2499
hbs_top_eco,bench_saturated_to_ns,342385
hbs_top_eco,cell_area_um2,977461
hbs_top_eco,core_area_um2,3.02067e+07
hbs_top_eco,die_area_um2,3.04613e+07
hbs_top_eco,excepted_endpoints,14456
hbs_top_eco,exceptions,20
hbs_top_eco,hold_slack_ns,0.082627
hbs_top_eco,max_delays_ns,67.35
hbs_top_eco,period_ns,7.35
hbs_top_eco,power_mw,236.569
hbs_top_eco,setup_slack_ns,0.093556
hbs_top_eco,synth_cells,33293
hbs_top_eco,timed_endpoints,44156
hbs_top_eco,wire_length_um,9.82463e+06

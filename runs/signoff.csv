name,figure,value
hbs_cluster,bench_keygen_cycles,23743
hbs_cluster,bench_keygen_second_cycles,46647
hbs_cluster,bench_sustained_from_ns,7739.5
hbs_cluster,bench_sustained_to_ns,165404
hbs_cluster,cell_area_um2,779118
hbs_cluster,core_area_um2,1.87604e+06
hbs_cluster,die_area_um2,1.91884e+06
hbs_cluster,excepted_endpoints,276
hbs_cluster,exceptions,8
hbs_cluster,hold_slack_ns,0.045685
hbs_cluster,max_delays_ns,47.35
hbs_cluster,period_ns,7.35
hbs_cluster,power_mw,47.4203
hbs_cluster,setup_slack_ns,0.253902
hbs_cluster,synth_cells,29784
hbs_cluster,timed_endpoints,32823
hbs_cluster,wire_length_um,2.88476e+06

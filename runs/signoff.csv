name,figure,value
cdu,bench_arrivals_per_kcycle,1000
cdu,bench_emissions_per_kcycle,1000
cdu,bench_latency_cycles,14.51
cdu,cell_area_um2,6704.54
cdu,core_area_um2,20289.7
cdu,die_area_um2,21592.8
cdu,excepted_endpoints,13064
cdu,exceptions,21
cdu,hold_slack_ns,0.008055
cdu,max_delays_ns,0.941176
cdu,multicycles,-1
cdu,period_ns,0.941176
cdu,power_mw,73.6852
cdu,setup_slack_ns,0.012143
cdu,synth_cells,38179
cdu,timed_endpoints,17324
cdu,wire_length_um,581562
cdu_eco,bench_arrivals_per_kcycle,1000
cdu_eco,bench_emissions_per_kcycle,1000
cdu_eco,bench_latency_cycles,14.51
cdu_eco,cell_area_um2,6574.3
cdu_eco,core_area_um2,20289.7
cdu_eco,die_area_um2,21592.8
cdu_eco,excepted_endpoints,13019
cdu_eco,exceptions,21
cdu_eco,hold_slack_ns,0.004073
cdu_eco,max_delays_ns,0.941176
cdu_eco,multicycles,-1
cdu_eco,period_ns,0.941176
cdu_eco,power_mw,176.992
cdu_eco,setup_slack_ns,0.012577
cdu_eco,synth_cells,38074
cdu_eco,timed_endpoints,17203
cdu_eco,wire_length_um,543424

name,figure,value
srspm,bench_measurement_cycles,39975
srspm,cell_area_um2,11866.8
srspm,core_area_um2,35004.2
srspm,die_area_um2,36742.2
srspm,excepted_endpoints,3884
srspm,exceptions,21
srspm,hold_slack_ns,0.008973
srspm,max_delays_ns,10.7092
srspm,period_ns,0.7092
srspm,power_mw,97.4212
srspm,setup_slack_ns,0.019409
srspm,synth_cells,71170
srspm,timed_endpoints,53901
srspm,wire_length_um,653202

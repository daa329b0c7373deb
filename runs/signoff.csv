name,figure,value
srspm,bench_measurement_cycles,39975
srspm,cell_area_um2,12024.2
srspm,core_area_um2,35004.2
srspm,die_area_um2,36742.2
srspm,excepted_endpoints,3884
srspm,exceptions,21
srspm,hold_slack_ns,0.007736
srspm,max_delays_ns,10.7092
srspm,period_ns,0.7092
srspm,power_mw,95.2842
srspm,setup_slack_ns,0.013562
srspm,synth_cells,71126
srspm,timed_endpoints,53905
srspm,wire_length_um,705340

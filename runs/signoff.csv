name,figure,value
srspm,bench_measurement_cycles,39975
srspm,cell_area_um2,12276.3
srspm,core_area_um2,35004.2
srspm,die_area_um2,36742.2
srspm,excepted_endpoints,3886
srspm,exceptions,21
srspm,hold_slack_ns,0.006503
srspm,max_delays_ns,10.7092
srspm,period_ns,0.7092
srspm,power_mw,56.0171
srspm,setup_slack_ns,0.008033
srspm,synth_cells,71569
srspm,timed_endpoints,52242
srspm,wire_length_um,726027
srspm_fast,bench_measurement_cycles,39975
srspm_fast,cell_area_um2,12024.8
srspm_fast,core_area_um2,35004.2
srspm_fast,die_area_um2,36742.2
srspm_fast,excepted_endpoints,3886
srspm_fast,exceptions,21
srspm_fast,hold_slack_ns,0.005648
srspm_fast,max_delays_ns,10.625
srspm_fast,period_ns,0.625
srspm_fast,power_mw,60.5128
srspm_fast,setup_slack_ns,0.011514
srspm_fast,synth_cells,67903
srspm_fast,timed_endpoints,52242
srspm_fast,wire_length_um,684020

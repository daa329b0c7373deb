name,figure,value
srspm,bench_measurement_cycles,39975
srspm,cell_area_um2,12146.5
srspm,core_area_um2,35004.2
srspm,die_area_um2,36742.2
srspm,excepted_endpoints,3884
srspm,exceptions,21
srspm,hold_slack_ns,0.003355
srspm,max_delays_ns,10.7092
srspm,period_ns,0.7092
srspm,power_mw,95.8369
srspm,setup_slack_ns,0.012369
srspm,synth_cells,71126
srspm,timed_endpoints,54121
srspm,wire_length_um,707640
srspm_fast,bench_measurement_cycles,39975
srspm_fast,cell_area_um2,11977.4
srspm_fast,core_area_um2,35004.2
srspm_fast,die_area_um2,36742.2
srspm_fast,excepted_endpoints,3886
srspm_fast,exceptions,21
srspm_fast,hold_slack_ns,0.004879
srspm_fast,max_delays_ns,10.625
srspm_fast,period_ns,0.625
srspm_fast,power_mw,107.202
srspm_fast,setup_slack_ns,0.015302
srspm_fast,synth_cells,67636
srspm_fast,timed_endpoints,54125
srspm_fast,wire_length_um,695594

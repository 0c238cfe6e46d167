name,figure,value
lugo_rake,bench_chip_cycles,26.292
lugo_rake,cell_area_um2,1.12617e+06
lugo_rake,core_area_um2,5.65626e+06
lugo_rake,die_area_um2,5.82772e+06
lugo_rake,excepted_endpoints,252
lugo_rake,exceptions,12
lugo_rake,hold_slack_ns,0.08461
lugo_rake,max_delays_ns,9.433
lugo_rake,period_ns,9.433
lugo_rake,power_mw,177.761
lugo_rake,setup_slack_ns,0.465436
lugo_rake,standard_cell_power_mw,50.1343
lugo_rake,synth_cells,72907
lugo_rake,timed_endpoints,77334
lugo_rake,wire_length_um,5.05395e+06

name,figure,value
lugo_rake,bench_chip_cycles,26.292
lugo_rake,cell_area_um2,1.25838e+06
lugo_rake,core_area_um2,5.88465e+06
lugo_rake,die_area_um2,6.0704e+06
lugo_rake,excepted_endpoints,252
lugo_rake,exceptions,12
lugo_rake,hold_slack_ns,0.100375
lugo_rake,max_delays_ns,9.433
lugo_rake,period_ns,9.433
lugo_rake,power_mw,277.746
lugo_rake,setup_slack_ns,0.414563
lugo_rake,synth_cells,90894
lugo_rake,timed_endpoints,76832
lugo_rake,wire_length_um,5.81048e+06

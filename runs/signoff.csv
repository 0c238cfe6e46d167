name,figure,value
lugo_rake,bench_chip_cycles,26.292
lugo_rake,cell_area_um2,1.18334e+06
lugo_rake,core_area_um2,5.65626e+06
lugo_rake,die_area_um2,5.82772e+06
lugo_rake,excepted_endpoints,252
lugo_rake,exceptions,12
lugo_rake,hold_slack_ns,0.042506
lugo_rake,max_delays_ns,9.433
lugo_rake,period_ns,9.433
lugo_rake,power_mw,184.614
lugo_rake,setup_slack_ns,0.41581
lugo_rake,standard_cell_power_mw,56.9863
lugo_rake,synth_cells,76070
lugo_rake,timed_endpoints,77418
lugo_rake,wire_length_um,5.08599e+06

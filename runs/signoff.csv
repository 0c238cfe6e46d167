name,figure,value
lugo_rake,bench_chip_cycles,26.292
lugo_rake,cell_area_um2,1.28054e+06
lugo_rake,core_area_um2,6.16514e+06
lugo_rake,die_area_um2,6.348e+06
lugo_rake,excepted_endpoints,252
lugo_rake,exceptions,12
lugo_rake,hold_slack_ns,0.096946
lugo_rake,max_delays_ns,9.433
lugo_rake,period_ns,9.433
lugo_rake,power_mw,270.333
lugo_rake,setup_slack_ns,0.442562
lugo_rake,synth_cells,90393
lugo_rake,timed_endpoints,76830
lugo_rake,wire_length_um,5.72868e+06

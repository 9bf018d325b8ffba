name,figure,value
windlass,bench_atomics_per_kcycle,959
windlass,cell_area_um2,19146.9
windlass,core_area_um2,58144.1
windlass,die_area_um2,60287.5
windlass,excepted_endpoints,349
windlass,exceptions,19
windlass,hold_slack_ns,0.007713
windlass,max_delays_ns,3.409
windlass,period_ns,0.909
windlass,power_mw,63.0045
windlass,setup_slack_ns,0.028122
windlass,synth_cells,96302
windlass,timed_endpoints,105563
windlass,wire_length_um,1.35336e+06

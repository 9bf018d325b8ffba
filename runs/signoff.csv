name,figure,value
windlass,bench_atomics_per_kcycle,959
windlass,cell_area_um2,19126
windlass,core_area_um2,58144.1
windlass,die_area_um2,60287.5
windlass,excepted_endpoints,244
windlass,exceptions,19
windlass,hold_slack_ns,0.006614
windlass,max_delays_ns,3.409
windlass,period_ns,0.909
windlass,power_mw,62.742
windlass,setup_slack_ns,0.011305
windlass,synth_cells,96302
windlass,timed_endpoints,105563
windlass,wire_length_um,1.34839e+06

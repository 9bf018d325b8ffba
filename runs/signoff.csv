name,figure,value
bank,bench_atomics_per_kcycle,1987
bank,cell_area_um2,4577.26
bank,core_area_um2,11244.1
bank,die_area_um2,11450.8
bank,excepted_endpoints,0
bank,exceptions,5
bank,hold_slack_ns,0.009041
bank,period_ns,0.909
bank,power_mw,10.0736
bank,setup_slack_ns,0.034243
bank,synth_cells,21858
bank,timed_endpoints,28523
bank,wire_length_um,260849
windlass,bench_atomics_per_kcycle,1987
windlass,cell_area_um2,8170.37
windlass,core_area_um2,138931
windlass,die_area_um2,142221
windlass,excepted_endpoints,397
windlass,exceptions,19
windlass,hold_slack_ns,0.010462
windlass,max_delays_ns,3.409
windlass,period_ns,0.909
windlass,power_mw,108.342
windlass,setup_slack_ns,0.008577
windlass,synth_cells,37642
windlass,timed_endpoints,55086
windlass,wire_length_um,1.30625e+06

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
windlass,bench_atomics_per_kcycle,1995
windlass,cell_area_um2,10499.2
windlass,core_area_um2,138999
windlass,die_area_um2,142290
windlass,excepted_endpoints,393
windlass,exceptions,19
windlass,hold_slack_ns,-0.149155
windlass,max_delays_ns,3.409
windlass,period_ns,0.909
windlass,power_mw,123.689
windlass,setup_slack_ns,-0.896711
windlass,synth_cells,34191
windlass,timed_endpoints,57642
windlass,wire_length_um,1.95374e+06

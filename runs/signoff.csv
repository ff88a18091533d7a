name,figure,value
leq,bench_mkeys_per_s,1066.67
leq,cell_area_um2,6022.15
leq,core_area_um2,21366.6
leq,die_area_um2,22683.2
leq,excepted_endpoints,1900
leq,exceptions,18
leq,hold_slack_ns,0.009625
leq,max_delays_ns,1.5
leq,period_ns,0.9375
leq,power_mw,109.799
leq,setup_slack_ns,0.071537
leq,synth_cells,26748
leq,timed_endpoints,43626
leq,wire_length_um,385610

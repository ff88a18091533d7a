name,figure,value
leq,bench_mkeys_per_s,1066.67
leq,cell_area_um2,6051.52
leq,core_area_um2,21504
leq,die_area_um2,22824.4
leq,excepted_endpoints,1900
leq,exceptions,18
leq,hold_slack_ns,0.002984
leq,max_delays_ns,1.5
leq,period_ns,0.9375
leq,power_mw,108.828
leq,setup_slack_ns,0.062959
leq,synth_cells,27036
leq,timed_endpoints,43626
leq,wire_length_um,283956

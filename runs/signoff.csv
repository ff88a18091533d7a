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
leq_eco,bench_mkeys_per_s,1066.67
leq_eco,cell_area_um2,6069.14
leq_eco,core_area_um2,21504
leq_eco,die_area_um2,22824.4
leq_eco,excepted_endpoints,1900
leq_eco,exceptions,18
leq_eco,hold_slack_ns,0.002774
leq_eco,max_delays_ns,1.5
leq_eco,period_ns,0.9375
leq_eco,power_mw,108.777
leq_eco,setup_slack_ns,0.062959
leq_eco,synth_cells,27175
leq_eco,timed_endpoints,43626
leq_eco,wire_length_um,285464

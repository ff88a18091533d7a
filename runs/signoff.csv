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
leq_compact,bench_mkeys_per_s,1066.67
leq_compact,cell_area_um2,6207.41
leq_compact,core_area_um2,17020.6
leq_compact,die_area_um2,18197.7
leq_compact,excepted_endpoints,1900
leq_compact,exceptions,18
leq_compact,hold_slack_ns,0.00721
leq_compact,max_delays_ns,1.5
leq_compact,period_ns,0.9375
leq_compact,power_mw,109.171
leq_compact,setup_slack_ns,0.046971
leq_compact,synth_cells,27389
leq_compact,timed_endpoints,43822
leq_compact,wire_length_um,276884
leq_d4,bench_mkeys_per_s,1066.67
leq_d4,cell_area_um2,5067.99
leq_d4,core_area_um2,19404.5
leq_d4,die_area_um2,20660
leq_d4,excepted_endpoints,1876
leq_d4,exceptions,18
leq_d4,hold_slack_ns,0.008623
leq_d4,max_delays_ns,1.85
leq_d4,period_ns,0.9375
leq_d4,power_mw,108.575
leq_d4,setup_slack_ns,0.040272
leq_d4,synth_cells,24409
leq_d4,timed_endpoints,34478
leq_d4,wire_length_um,245362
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
leq_metal,bench_mkeys_per_s,1066.67
leq_metal,cell_area_um2,6151.7
leq_metal,core_area_um2,21504
leq_metal,die_area_um2,22824.4
leq_metal,excepted_endpoints,1900
leq_metal,exceptions,18
leq_metal,hold_slack_ns,0.002775
leq_metal,max_delays_ns,1.5
leq_metal,period_ns,0.9375
leq_metal,power_mw,108.778
leq_metal,setup_slack_ns,0.062959
leq_metal,synth_cells,27126
leq_metal,timed_endpoints,43626
leq_metal,wire_length_um,286393
leq_spare,bench_mkeys_per_s,1066.67
leq_spare,cell_area_um2,6151.7
leq_spare,core_area_um2,21504
leq_spare,die_area_um2,22824.4
leq_spare,excepted_endpoints,1900
leq_spare,exceptions,18
leq_spare,hold_slack_ns,0.002775
leq_spare,max_delays_ns,1.5
leq_spare,period_ns,0.9375
leq_spare,power_mw,108.778
leq_spare,setup_slack_ns,0.062959
leq_spare,synth_cells,27175
leq_spare,timed_endpoints,43626
leq_spare,wire_length_um,285972

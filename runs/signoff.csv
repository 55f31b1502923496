name,figure,value
albion_hsu,bench_event_cycles,576
albion_hsu,bench_lanes,6
albion_hsu,cell_area_um2,8756.7
albion_hsu,core_area_um2,51677.8
albion_hsu,die_area_um2,52692.4
albion_hsu,event_cycles_over_rate,0
albion_hsu,excepted_endpoints,9649
albion_hsu,exceptions,15
albion_hsu,hold_slack_ns,0.007479
albion_hsu,max_delays_ns,0.889
albion_hsu,period_ns,0.889
albion_hsu,power_mw,84.3941
albion_hsu,setup_slack_ns,0.00669
albion_hsu,synth_cells,50304
albion_hsu,timed_endpoints,50571
albion_hsu,wire_length_um,577761
albion_hsu_eco,bench_event_cycles,576
albion_hsu_eco,bench_lanes,6
albion_hsu_eco,cell_area_um2,8758.21
albion_hsu_eco,core_area_um2,51677.8
albion_hsu_eco,die_area_um2,52692.4
albion_hsu_eco,event_cycles_over_rate,0
albion_hsu_eco,excepted_endpoints,9649
albion_hsu_eco,exceptions,15
albion_hsu_eco,hold_slack_ns,0.007479
albion_hsu_eco,max_delays_ns,0.889
albion_hsu_eco,period_ns,0.889
albion_hsu_eco,power_mw,84.3948
albion_hsu_eco,setup_slack_ns,0.00669
albion_hsu_eco,synth_cells,50455
albion_hsu_eco,timed_endpoints,50571
albion_hsu_eco,wire_length_um,578055

name,figure,value
albion_hsu,bench_event_cycles,576
albion_hsu,bench_lanes,6
albion_hsu,cell_area_um2,8803.75
albion_hsu,core_area_um2,51677.8
albion_hsu,die_area_um2,52692.4
albion_hsu,event_cycles_over_rate,0
albion_hsu,excepted_endpoints,9650
albion_hsu,exceptions,15
albion_hsu,hold_slack_ns,0.005713
albion_hsu,max_delays_ns,0.889
albion_hsu,period_ns,0.889
albion_hsu,power_mw,84.2502
albion_hsu,setup_slack_ns,0.011205
albion_hsu,synth_cells,50630
albion_hsu,timed_endpoints,50576
albion_hsu,wire_length_um,584033

name,figure,value
albion_hsu,bench_event_cycles,576
albion_hsu,bench_lanes,6
albion_hsu,cell_area_um2,8779.41
albion_hsu,core_area_um2,51677.8
albion_hsu,die_area_um2,52692.4
albion_hsu,event_cycles_over_rate,0
albion_hsu,excepted_endpoints,9649
albion_hsu,exceptions,15
albion_hsu,hold_slack_ns,0.006106
albion_hsu,max_delays_ns,0.889
albion_hsu,period_ns,0.889
albion_hsu,power_mw,84.2962
albion_hsu,setup_slack_ns,0.014024
albion_hsu,synth_cells,50748
albion_hsu,timed_endpoints,50571
albion_hsu,wire_length_um,581130

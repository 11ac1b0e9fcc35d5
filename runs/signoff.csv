name,figure,value
lmus,bench_group_cycles,640
lmus,bench_power_from_ns,6595
lmus,bench_power_to_ns,24195
lmus,cell_area_um2,9134.98
lmus,core_area_um2,26382.8
lmus,die_area_um2,27835.5
lmus,die_aspect,1.50079
lmus,excepted_endpoints,8
lmus,exceptions,8
lmus,hold_slack_ns,0.008531
lmus,max_delays_ns,13.75
lmus,period_ns,1.25
lmus,power_mw,49.1174
lmus,setup_slack_ns,0.056496
lmus,synth_cells,49216
lmus,timed_endpoints,42124
lmus,wire_length_um,459982

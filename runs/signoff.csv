name,figure,value
lmus,bench_group_cycles,640
lmus,bench_power_from_ns,6595
lmus,bench_power_to_ns,24195
lmus,cell_area_um2,9120.52
lmus,core_area_um2,26382.8
lmus,die_area_um2,27835.5
lmus,die_aspect,1.50079
lmus,excepted_endpoints,8
lmus,exceptions,8
lmus,hold_slack_ns,0.006743
lmus,max_delays_ns,13.75
lmus,period_ns,1.25
lmus,power_mw,30.4233
lmus,power_outside_macros_mw,6.73173
lmus,setup_slack_ns,0.069009
lmus,synth_cells,48520
lmus,timed_endpoints,42336
lmus,wire_length_um,460666
lmus_1g,bench_group_cycles,640
lmus_1g,bench_power_from_ns,5276
lmus_1g,bench_power_to_ns,19356
lmus_1g,cell_area_um2,9211.31
lmus_1g,core_area_um2,26382.8
lmus_1g,die_area_um2,27835.5
lmus_1g,die_aspect,1.50079
lmus_1g,excepted_endpoints,8
lmus_1g,exceptions,8
lmus_1g,hold_slack_ns,0.008979
lmus_1g,max_delays_ns,13
lmus_1g,period_ns,1
lmus_1g,power_mw,37.7699
lmus_1g,power_outside_macros_mw,8.44501
lmus_1g,setup_slack_ns,0.029054
lmus_1g,synth_cells,49889
lmus_1g,timed_endpoints,42336
lmus_1g,wire_length_um,460262

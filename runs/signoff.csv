name,figure,value
lmus,bench_group_cycles,640
lmus,bench_power_from_ns,6595
lmus,bench_power_to_ns,24195
lmus,cell_area_um2,8906.59
lmus,core_area_um2,26382.8
lmus,die_area_um2,27835.5
lmus,die_aspect,1.50079
lmus,excepted_endpoints,8
lmus,exceptions,8
lmus,hold_slack_ns,0.002887
lmus,max_delays_ns,13.75
lmus,period_ns,1.25
lmus,power_mw,30.5776
lmus,power_outside_macros_mw,6.88295
lmus,setup_slack_ns,0.074543
lmus,synth_cells,49294
lmus,timed_endpoints,42150
lmus,wire_length_um,455335

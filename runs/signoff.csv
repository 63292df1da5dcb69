name,figure,value
rac_slice,bench_hit_command_cycles,7.26
rac_slice,bench_retired_per_kcycle,624
rac_slice,cell_area_um2,10794.9
rac_slice,cell_power_mw,6.47055
rac_slice,core_area_um2,70152
rac_slice,die_area_um2,72479.2
rac_slice,excepted_endpoints,1228
rac_slice,exceptions,13
rac_slice,hold_slack_ns,0.010454
rac_slice,max_delays_ns,1.5
rac_slice,period_ns,1.25
rac_slice,power_mw,74.218
rac_slice,setup_slack_ns,0.036114
rac_slice,synth_cells,49001
rac_slice,timed_endpoints,56984
rac_slice,wire_length_um,611435

name,figure,value
rac_slice,bench_hit_command_cycles,8
rac_slice,bench_retired_per_kcycle,632
rac_slice,cell_area_um2,10847.4
rac_slice,core_area_um2,70021.3
rac_slice,die_area_um2,72346.7
rac_slice,excepted_endpoints,1024
rac_slice,exceptions,12
rac_slice,hold_slack_ns,0.008426
rac_slice,max_delays_ns,1.25
rac_slice,period_ns,1.25
rac_slice,power_mw,76.4502
rac_slice,setup_slack_ns,0.033078
rac_slice,synth_cells,53290
rac_slice,timed_endpoints,50378
rac_slice,wire_length_um,568950

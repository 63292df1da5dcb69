name,figure,value
rac_slice,bench_hit_command_cycles,8
rac_slice,bench_retired_per_kcycle,628
rac_slice,cell_area_um2,10878.2
rac_slice,core_area_um2,69890.7
rac_slice,die_area_um2,72214.2
rac_slice,excepted_endpoints,1016
rac_slice,exceptions,12
rac_slice,hold_slack_ns,0.008003
rac_slice,max_delays_ns,1.25
rac_slice,period_ns,1.25
rac_slice,power_mw,76.3764
rac_slice,setup_slack_ns,0.032581
rac_slice,synth_cells,52129
rac_slice,timed_endpoints,50156
rac_slice,wire_length_um,587681

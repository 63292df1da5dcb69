# the Gray pointer's 250 ps bound must be in force; without it the slack
# would be nearly a period, since the flight is under 150 ps
set pointer_paths [find_timing_paths -path_delay max -group_path_count 4 \
  -from [get_cells u_dfi_bridge.u_command_fifo.write_gray*] \
  -to [get_cells u_dfi_bridge.u_command_fifo.u_write_pointer_sync.first_stage*]]
if {[llength $pointer_paths] == 0} {
  utl::error FLW 956 "no timed path from the write pointer to its first stage"
}
foreach path $pointer_paths {
  set slack [get_property $path slack]
  if {$slack > 300} {
    utl::error FLW 957 "pointer path to [get_full_name [get_property $path endpoint]] has $slack ps of slack, so its 250 ps bound is lost"
  }
}
report_checks -path_delay max -from [get_cells u_dfi_bridge.u_command_fifo.write_gray*] \
  -to [get_cells u_dfi_bridge.u_command_fifo.u_write_pointer_sync.first_stage*]
utl::info FLW 958 "[llength $pointer_paths] pointer paths under the 250 ps bound"

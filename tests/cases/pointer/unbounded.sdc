# the constraints as signed off, less the Gray pointer's bound
source constraints/func.sdc
unset_path_exceptions -from [get_cells u_dfi_bridge.u_command_fifo.write_gray*] \
  -to [get_cells u_dfi_bridge.u_command_fifo.u_write_pointer_sync.first_stage*]

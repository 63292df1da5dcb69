read_slang rac_clock_gate_open.sv rac_sync.sv release.sv current.sv --top rac_async_fifo_release --top rac_async_fifo -G WIDTH=48 -G DEPTH_LOG2=3
proc
setattr -mod -unset top
flatten
memory_map
opt_clean
async2sync

# registers and outputs are paired by name
equiv_make rac_async_fifo_release rac_async_fifo fifo_equiv
hierarchy -top fifo_equiv
equiv_simple -seq 1
equiv_induct -seq 1
equiv_status -assert

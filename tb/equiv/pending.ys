read_slang rac_pkg.sv rac_clock_gate_open.sv release.sv current.sv --top rac_pending_release --top rac_pending -G ENTRIES=48
proc
setattr -mod -unset top
flatten
memory_map
opt_clean
async2sync

# registers and outputs are paired by name
equiv_make rac_pending_release rac_pending pending_equiv
hierarchy -top pending_equiv
equiv_simple -seq 1
equiv_induct -seq 1
equiv_status -assert

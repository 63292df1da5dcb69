read_slang rac_pkg.sv rac_clock_gate_open.sv rac_sram_defer_stub.sv release.sv current.sv --top rac_defer_release --top rac_defer -G ENTRIES=48
proc
setattr -mod -unset top
flatten
memory_map
opt_clean
async2sync

# registers and outputs are paired by name
equiv_make rac_defer_release rac_defer defer_equiv
hierarchy -top defer_equiv
equiv_simple -seq 1
equiv_induct -seq 1
equiv_status -assert

read_slang rac_pkg.sv rac_clock_gate_open.sv rac_tag_ram_word.sv rac_sram_tag.sv rac_tag_way.sv rac_tag_pipe.sv --top rac_tag_pipe
hierarchy -top rac_tag_pipe
proc
flatten
memory_map
opt -full
opt_clean -purge
design -stash gold

read_slang rac_pkg.sv rac_clock_gate_open.sv rac_tag_ram_word.sv rac_sram_tag.sv rac_tag_way.sv rac_tag_pipe_mutant.sv --top rac_tag_pipe_mutant
hierarchy -top rac_tag_pipe_mutant
proc
flatten
memory_map
opt -full
opt_clean -purge
design -stash gate

design -copy-from gold -as gold rac_tag_pipe
design -copy-from gate -as gate rac_tag_pipe_mutant
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple
equiv_induct
equiv_status -assert

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# the variables that sign-off sets for this corner, in Tcl and in the environment
foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER $::env(HANDOFF_CORNER) SIGNOFF_ROLE $::env(HANDOFF_ROLE)] {
  set ::env($name) $value
  set ::$name $value
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# the constraints set loads, which hold only once the parasitics are read again
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name rac_slice_$::env(HANDOFF_CORNER) -cell_name rac_slice $::env(HANDOFF_LIB)

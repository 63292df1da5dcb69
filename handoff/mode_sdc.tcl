foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# the committed constraints, read from the project's root with the variables
# that sign-off sets for this mode and corner
foreach {name value} [list SIGNOFF_MODE $::env(HANDOFF_MODE) SIGNOFF_CORNER $::env(HANDOFF_CORNER) SIGNOFF_ROLE $::env(HANDOFF_ROLE)] {
  set ::env($name) $value
  set ::$name $value
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(HANDOFF_SDC_OUT)

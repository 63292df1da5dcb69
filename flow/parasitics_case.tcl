foreach lib $::env(CASE_LIBS) {
  read_liberty $lib
}
read_db $::env(CASE_ODB)
source [file join [file dirname [info script]] route_timing.tcl]
read_spef $::env(CASE_SPEF)
check_annotation $::env(CASE_SPEF)

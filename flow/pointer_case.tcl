foreach lib $::env(CASE_LIBS) {
  read_liberty $lib
}
read_db $::env(CASE_ODB)
read_sdc $::env(CASE_SDC)
source [file join [file dirname [info script]] pointer_bound.tcl]

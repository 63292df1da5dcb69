# every endpoint constrained; the first stages of the reset synchronizers
# count, because a set_max_delay from the reset pin bounds their only path.
# Spare flops have their clock tied off until a fix takes them, so they are
# the only ones left out.
set path $::env(REPORTS_DIR)/unconstrained.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $path
set file [open $path]
set text [read $file]
close $file
set untimed {}
foreach line [split $text \n] {
  set name [string trim $line]
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $name]
  }
  if {[llength $endpoint] != 1 || [regexp {^spare_\d+_} $name]} {
    continue
  }
  if {[llength [find_timing_paths -to $endpoint -group_path_count 1]] == 0} {
    lappend untimed $name
  }
}
if {[llength $untimed] > 0} {
  utl::error FLW 950 "constraints leave [llength $untimed] endpoints untimed, such as [lindex $untimed 0]; see $path"
}

# parasitics come from OpenRCX in openroad, which sign-off runs, on a DEF of
# the database. The router's own extraction reads about 10% more capacitance
# and put setup at SS 17 ps below sign-off's. Each corner reads the file,
# because a single read_spef annotates the first corner only.
proc read_parasitics {name} {
  set def $::env(RESULTS_DIR)/$name.def
  set spef $::env(RESULTS_DIR)/$name.spef
  set log $::env(LOG_DIR)/$name.rcx.log
  file delete $spef
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set script [file join $::env(PROJECT_FLOW_DIR) extract.tcl]
  if {[catch {exec $::env(RCX_EXE) -no_init -threads $::env(NUM_CORES) -exit $script >& $log}] || ![file exists $spef]} {
    utl::error FLW 985 "extraction of $def failed; see $log"
  }
  file delete $def
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  check_annotation $spef
}

# a driver with loads and no parasitics would be timed without its wire, so
# only drivers of nets with a single pin may stay unannotated
proc check_annotation {spef} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text -> count names partial]} {
    utl::error FLW 986 "cannot read the annotation report for $spef"
  }
  set block [ord::get_db_block]
  set names [lmap name [split $names \n] {
    set name [string map {\\ {}} [string trim $name]]
    if {$name eq ""} continue
    set name
  }]
  if {[llength $names] != $count} {
    utl::error FLW 986 "the annotation report for $spef counts $count drivers and lists [llength $names]"
  }
  set missing {}
  foreach name $names {
    set at [string last / $name]
    if {$at < 0} {
      set term [$block findBTerm $name]
    } else {
      set inst [$block findInst [string range $name 0 [expr {$at - 1}]]]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$at + 1}] end]]}]
    }
    if {$term eq "NULL"} {
      utl::error FLW 986 "the annotation report for $spef names $name, which the database lacks"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0 || $partial > 0} {
    utl::error FLW 987 "$spef leaves [llength $missing] loaded drivers without parasitics and $partial in part ([join [lrange $missing 0 4] {, }])"
  }
}

# shift holds the reset pins by case analysis, which reading func again
# would leave in place
proc use_mode {mode} {
  unset_case_analysis [all_inputs]
  set ::clock_tree_built 1
  source $::env([string toupper $mode]_SDC)
  set_propagated_clock [all_clocks]
}

proc worst_slack {corner delay} {
  set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    utl::error FLW 984 "ECO: no $delay path is timed at the $corner corner"
  }
  return [get_property [lindex $paths 0] slack]
}

proc violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [regexp -all -line {\(VIOLATED\)} $text]
}

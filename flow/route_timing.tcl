define_process_corner -ext_model_index 0 X

# extracted parasitics, read for each corner; a single read_spef annotates
# the first corner only, which left fast hold off by a few ps
proc read_parasitics {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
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


foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

foreach {name value} [list SIGNOFF_MODE $::env(HANDOFF_MODE) SIGNOFF_CORNER $::env(HANDOFF_CORNER) \
    SIGNOFF_ROLE $::env(HANDOFF_ROLE)] {
  set ::env($name) $value
  set ::$name $value
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

# worst slack and endpoint count of the paths that a filter keeps
proc paths_text {filters delay {count 100000}} {
  set ends [find_timing_paths {*}$filters -path_delay $delay -group_path_count $count -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return "none 0"
  }
  set worst [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
  return "[slack_text $worst] [llength $ends]"
}

# exception arguments
# Each listed exception is evaluated again with its own variables and object
# queries, so that its paths can be timed whether or not the session holds it.
proc exception_filters {args} {
  set filters {}
  set flags {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word]} {
      incr index
      lappend filters $word [lindex $args $index]
    } elseif {$word in {-setup -hold}} {
      lappend flags $word
    }
  }
  return [list $filters $flags]
}

set report [open $::env(HANDOFF_TIMING).part w]
puts $report "port timing of mode $::env(HANDOFF_MODE), corner $::env(HANDOFF_CORNER), constraints $::env(HANDOFF_SDC), units ps"

# data ports, whose arcs the models carry
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $report "port [get_full_name $port] max [slack_text [get_property $port slack_max]] min [slack_text [get_property $port slack_min]]"
}

# paths within each clock, which give the models' minimum periods
foreach clock [all_clocks] {
  set filters [list -from $clock -to $clock]
  puts $report "clock [get_name $clock] max [lindex [paths_text $filters max 1] 0] min [lindex [paths_text $filters min 1] 0]"
}

# paths of the exceptions that the model writer leaves out
set listed [open $::env(HANDOFF_EXCEPTIONS)]
foreach line [split [read -nonewline $listed] \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line \t] place text
  set command [lindex $text 0]
  set words [uplevel #0 "list [string range $text [string length $command] end]"]
  lassign [exception_filters {*}$words] filters flags
  if {$command eq "set_min_delay" || "-hold" in $flags} {
    set delays min
  } elseif {$command eq "set_max_delay" || "-setup" in $flags} {
    set delays max
  } else {
    set delays {max min}
  }
  set figures {}
  foreach delay $delays {
    lappend figures $delay [paths_text $filters $delay]
  }
  puts $report "exception $place [join $figures { }]"
}
close $listed

puts $report "end"
close $report
file rename -force $::env(HANDOFF_TIMING).part $::env(HANDOFF_TIMING)

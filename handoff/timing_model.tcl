foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# the variables that sign-off sets for this mode and corner, in Tcl and in the environment
foreach {name value} [list SIGNOFF_MODE $::env(HANDOFF_MODE) SIGNOFF_CORNER $::env(HANDOFF_CORNER) \
    SIGNOFF_ROLE $::env(HANDOFF_ROLE)] {
  set ::env($name) $value
  set ::$name $value
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# the constraints set loads, which hold only once the parasitics are read again
read_spef $::env(HANDOFF_SPEF)

set raw $::env(HANDOFF_LIB).raw
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name rac_slice $raw

# clock tree path tables
# The writer times the clock tree paths without the derates of the constraints,
# although its data arcs carry them. The tables are therefore timed again here,
# at each transition of their templates, and written over the writer's values.
set model [open $raw]
set lines [split [read -nonewline $model] \n]
close $model

set templates [dict create]
set trees [dict create]
set template ""
set pin ""
set path ""
foreach line $lines {
  if {[regexp {lu_table_template\((\w+)\)} $line -> template]} {
    continue
  }
  if {$template ne "" && [regexp {index_1\("([^"]*)"\)} $line -> index]} {
    dict set templates $template [split $index ,]
    set template ""
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set path ""
  } elseif {[regexp {timing_type : (min|max)_clock_tree_path} $line -> path]} {
  } elseif {$path ne "" && [regexp {cell_(rise|fall)\((\w+)\)} $line -> edge table]} {
    dict set trees $pin [dict get $templates $table]
  }
}

set transitions [lsort -real -unique [concat {*}[dict values $trees]]]
set clocks [dict create]
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  if {[dict exists $trees $port]} {
    dict set clocks $port [all_registers -clock $clock -clock_pins]
  }
}
if {[dict size $clocks] != [dict size $trees]} {
  error "clock tree paths on [dict keys $trees], clocks on [dict keys $clocks]"
}

set timed [dict create]
foreach transition $transitions {
  set_input_transition $transition [get_ports [dict keys $clocks]]
  dict for {port sinks} $clocks {
    foreach edge {rise fall} {
      set start [get_property [get_ports $port] arrival_max_$edge]
      set early [lmap sink $sinks {get_property $sink arrival_min_$edge}]
      set late [lmap sink $sinks {get_property $sink arrival_max_$edge}]
      dict set timed $port min $edge [expr {double($transition)}] [expr {[tcl::mathfunc::min {*}$early] - $start}]
      dict set timed $port max $edge [expr {double($transition)}] [expr {[tcl::mathfunc::max {*}$late] - $start}]
    }
  }
}

set model [open $::env(HANDOFF_LIB) w]
set pin ""
set path ""
set edge ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set path ""
  } elseif {[regexp {timing_type : (min|max)_clock_tree_path} $line -> path]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set path ""
  } elseif {$path ne "" && [regexp {cell_(rise|fall)\(} $line -> edge]} {
  } elseif {$path ne "" && $edge ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
    set writer [regexp -inline -all {[-\d.e]+} [string range $line [string first ( $line] end]]
    set values [lmap transition [dict get $trees $pin] {
      format %.2f [dict get $timed $pin $path $edge [expr {double($transition)}]]
    }]
    puts "clock tree path: $pin $path $edge, writer [lindex $writer 0] ps, with derates [lindex $values 0] ps at the least transition"
    set line "$indent[format {values("%s");} [join $values ,]]"
    set edge ""
  }
  puts $model $line
}
close $model
file delete $raw

# clock figures
# The model leaves the port drivers out, because the chip level adds its own,
# while sign-off times the clocks with the constraints' driving cell. The file
# gives the sinks at an ideal edge, which the model must hold, and the mean
# arrival with the driving cell, which must be sign-off's.
read_sdc [file join [file dirname $::env(HANDOFF_SDC)] drivers.sdc]
read_spef $::env(HANDOFF_SPEF)

set figures [open $::env(HANDOFF_CLOCKS) w]
puts $figures "clock figures of $::env(HANDOFF_LIBRARY), mode $::env(HANDOFF_MODE), corner $::env(HANDOFF_CORNER), units ps"
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  if {![dict exists $clocks $port]} {
    continue
  }
  set sinks [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  set early [lmap sink $sinks {get_property $sink arrival_min_rise}]
  set late [lmap sink $sinks {get_property $sink arrival_max_rise}]
  set total 0.0
  foreach first $early second $late {
    set total [expr {$total + ($first + $second) / 2.0}]
  }
  puts $figures [format "clock %s earliest %.3f latest %.3f driven %.3f %.3f mean %.3f registers %d" $port \
    [dict get $timed $port min rise 0.0] [dict get $timed $port max rise 0.0] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [expr {$total / [llength $sinks]}] [llength $sinks]]
}
puts $figures "end"
close $figures

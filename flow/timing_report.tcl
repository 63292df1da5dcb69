set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set stage $::env(TIMING_STAGE)
set path [file join $::env(REPORTS_DIR) timing_$stage.rpt]
set report [open $path w]

proc location {pin} {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL"} {
    set term [[ord::get_db_block] findBTerm [get_full_name $pin]]
    lassign [$term getFirstPinLocation] found x y
    return [list $x $y]
  }
  lassign [$term getAvgXY] found x y
  return [list $x $y]
}

# setup at the slow corner and hold at both, by clock
puts $report [format "%-10s %10s %10s %8s %10s %10s" clock setup_wns setup_tns failing hold_slow hold_fast]
foreach clock {clk dfi_clk pclk} {
  set worst [find_timing_paths -path_group $clock -corner slow -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  set tns 0.0
  set failing 0
  foreach end [find_timing_paths -path_group $clock -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $end slack]}]
    incr failing
  }
  set hold {}
  foreach corner {slow fast} {
    set ends [find_timing_paths -path_group $clock -corner $corner -path_delay min -group_path_count 1]
    lappend hold [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "-"}]
  }
  puts $report [format "%-10s %10.1f %10.1f %8d %10s %10s" $clock $wns $tns $failing {*}$hold]
}
puts $report ""

# worst paths: depth, and delay in cells against wires
puts $report [format "%8s %5s %7s %7s %7s  %s" slack depth cells wires span_um "startpoint -> endpoint"]
set ends [find_timing_paths -corner slow -sort_by_slack -group_path_count 10 -endpoint_path_count 1]
set ends [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends]
foreach end [lrange $ends 0 9] {
  set points [get_property $end points]
  set cells 0.0
  set wires 0.0
  set depth 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous last_pin last_arrival
      set delay [expr {$arrival - $last_arrival}]
      if {[get_property $pin is_port] ? $point eq [lindex $points end] : [get_property $pin direction] eq "input"} {
        set wires [expr {$wires + $delay}]
      } else {
        set cells [expr {$cells + $delay}]
        incr depth
      }
    }
    set previous [list $pin $arrival]
  }
  lassign [location [get_property [lindex $points 0] pin]] x1 y1
  lassign [location [get_property [lindex $points end] pin]] x2 y2
  set span [expr {double(abs($x2 - $x1) + abs($y2 - $y1)) / $dbu}]
  puts $report [format "%8.1f %5d %7.1f %7.1f %7.1f  %s -> %s" [get_property $end slack] $depth $cells $wires $span \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $report
utl::info FLW 960 "timing by clock and worst paths in $path"

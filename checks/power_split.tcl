foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)

# the activity file fills an array in ::so, which must exist before it is sourced
if {[info exists ::env(POWER_SAIF)]} {
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
} else {
  namespace eval ::so {}
  source $::env(POWER_ACTIVITY)
}

report_power -digits 6

set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
set pins 0
set unannotated 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    puts $table [join [list $name $cell - - - -] \t]
    continue
  }
  puts $table [join [list $name $cell {*}[sta::instance_power $inst $scene]] \t]

  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ni {user saif}} {
      incr unannotated
    }
  }
}
close $table
puts "POWER pins $pins unannotated $unannotated"

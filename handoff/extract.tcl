foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# via resistance
# The technology LEF gives the cuts no resistance, so the extractor would take
# every via as a short and the clock trees would read about 7 ps early at SS.
# Each cut gets the platform's value, which set_layer_rc gives in kilohms.
set rc [open $::env(HANDOFF_RC)]
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    puts "via resistance: $cut [expr {$kilohms * 1000.0}] ohm"
  }
}
close $rc

define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_SPEF)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# via resistance
# The technology LEF gives the cuts no resistance, so the extractor would take
# every via as a short. Each cut gets the platform's value, which set_layer_rc
# gives in kilohms.
set settings $::env(PLATFORM_DIR)/setRC.tcl
set cuts 0
set file [open $settings]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $file
if {$cuts == 0} {
  error "$settings gives no via resistance"
}

# the kit has one set of rules, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)

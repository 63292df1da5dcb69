set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "scan_en has no net"
}

# every register must have a scan twin
set plain {}
set other {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([1-3])_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
    lappend plain [list $inst SDFHx${drive}_$suffix]
  } elseif {[regexp {^(DFF|SDF|ASYNC|DHL|DLL|SDFL)} $master]} {
    lappend other "[$inst getName] ($master)"
  }
}
if {[llength $other] > 0} {
  utl::error FLW 911 "registers without a scan twin: [lrange $other 0 9] ([llength $other] in all)"
}

# SDFH has the pins of DFFHQN plus SE and SI, so the cell is rebuilt in place
foreach entry $plain {
  lassign $entry inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 912 "no master $twin_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
}
utl::info FLW 913 "swapped [llength $plain] registers to SDFH"

# Timing exceptions that name a register lose it when its cell is rebuilt, and
# the flow would drop them until the clock tree, so the constraints are read again.
source $::env(FUNC_SDC)

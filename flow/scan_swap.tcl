set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "scan_en has no net"
}

# the flow's netlist comes with scan flops (flow/scan_netlist.py), so no
# register is rebuilt here and no constraint loses its objects
set scan 0
set other {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      lappend other "[$inst getName] (SE not on scan_en)"
    }
    incr scan
  } elseif {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master]} {
    lappend other "[$inst getName] ($master)"
  }
}
if {[llength $other] > 0} {
  utl::error FLW 911 "registers outside the scan chains: [lrange $other 0 9] ([llength $other] in all)"
}
utl::info FLW 913 "$scan scan registers, SE on scan_en"

# Clock gates that synthesis infers come with their test enable tied low, so
# they would stop the clock in shift. They are moved onto scan_en, as the
# RTL's own gates are, and the tie cells left without a load are removed.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set opened 0
foreach inst $gates {
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 914 "clock gate [$inst getName] has no net on SE"
  }
  set ties {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {[llength $ties] == 0} {
    continue
  }
  if {![string match TIELO* [[[lindex $ties 0] getMaster] getName]]} {
    utl::error FLW 915 "SE of clock gate [$inst getName] is tied high"
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  if {$loads == 1} {
    odb::dbInst_destroy [lindex $ties 0]
    odb::dbNet_destroy $net
  }
  incr opened
}
utl::info FLW 916 "moved the test enable of $opened clock gates onto scan_en"

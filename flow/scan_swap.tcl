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

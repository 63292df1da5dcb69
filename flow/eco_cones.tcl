# the patched netlist alone, with no placement
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

proc kind_of {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  set name [$master getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
    return register
  }
  if {[string match ICG* $name]} {
    return gate
  }
  return logic
}

# where a net comes from: a port, the output pin of a register, clock gate
# or macro, or a cell of the cone
proc source_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      return [list [kind_of $inst] [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  utl::error FLW 1001 "net [$net getName] of the patched netlist has no driver"
}

# names as the netlist text has them, without escapes
proc plain_name {net} {
  string map {\\ {}} [$net getName]
}

# cut points of the rebuilt registers' cones: nets of the patched netlist that
# a net of the release computes (eco/cut_points.py)
set cuts [dict create]
set rebuilt {}
if {[info exists ::env(ECO_CUTS)]} {
  set channel [open $::env(ECO_CUTS)]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    switch [lindex $line 0] {
      register {
        lappend rebuilt [lindex $line 1]
      }
      cut {
        dict set cuts [lindex $line 1] [lindex $line 2]
      }
      default {
        utl::error FLW 1008 "cannot read cut line '$line'"
      }
    }
  }
  close $channel
}

# a net inside the cone goes by its name, one at its edge by its source, a
# cut point by the release's net
proc describe {net} {
  if {[dict exists $::cuts [plain_name $net]]} {
    return [list release [dict get $::cuts [plain_name $net]]]
  }
  set source [source_of $net]
  if {[lindex $source 0] eq "logic"} {
    return [list net [$net getName]]
  }
  return $source
}

# registers, from the list of the equivalence step
set registers {}
set renamed {}
set channel [open $::env(ECO_REGISTERS)]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {[llength $line] != 3 || [lindex $line 0] ni {new changed renamed}} {
    utl::error FLW 1002 "cannot read register line '$line'"
  }
  if {[lindex $line 0] eq "renamed"} {
    lappend renamed [lrange $line 1 2]
    continue
  }
  lappend registers $line
}
close $channel
# registers rebuilt from the patched netlist, up to the cut points
foreach name $rebuilt {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1009 "rebuilt register $name is not in the patched netlist"
  }
  foreach entry $registers {
    if {[lindex $entry 1] eq $name} {
      utl::error FLW 1040 "register $name is both changed and rebuilt"
    }
  }
  lappend registers [list rebuilt $name [[$inst getMaster] getName]]
}
if {[llength $registers] == 0} {
  utl::error FLW 1003 "no registers in $::env(ECO_REGISTERS)"
}
set new_names {}
foreach entry $registers {
  lassign $entry kind name
  if {$kind eq "new"} {
    lappend new_names [[$block findInst $name] getName]
  }
}

# fan-in cones, walked back from each D pin to registers, ports, clock gates and macros
set cells [dict create]
set pending {}
set endpoints {}
foreach entry $registers {
  lassign $entry kind name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1004 "register $name is not in the patched netlist"
  }
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 1005 "register $name is [[$inst getMaster] getName] in the netlist, $master in the list"
  }
  set data [[$inst findITerm D] getNet]
  lappend pending $data
  set clock [[$inst findITerm CLK] getNet]

  # registers of the release on the same clock net, for the new register's clock
  set siblings {}
  foreach iterm [$clock getITerms] {
    set other [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [kind_of $other] eq "register"
        && [$other getName] ni $new_names} {
      lappend siblings [$other getName]
    }
  }
  if {$kind eq "new" && [llength $siblings] == 0} {
    utl::error FLW 1006 "new register $name has no register of the release on its clock net [$clock getName]"
  }
  set output [[$inst findITerm QN] getNet]
  set output [expr {$output eq "NULL" ? "" : [$output getName]}]
  lappend endpoints [list $kind [$inst getName] $master [describe $data] $siblings $output]
}

while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $cuts [plain_name $net]]} {
    continue
  }
  set source [source_of $net]
  if {[lindex $source 0] ne "logic" || [dict exists $cells [lindex $source 1]]} {
    continue
  }
  set inst [$block findInst [lindex $source 1]]
  set pins {}
  foreach iterm [$inst getITerms] {
    set pin [$iterm getNet]
    if {$pin eq "NULL" || [$pin getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend pins [[$iterm getMTerm] getName] [list net [$pin getName]]
    } else {
      lappend pins [[$iterm getMTerm] getName] [describe $pin]
      lappend pending $pin
    }
  }
  dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
}

# the patch as Tcl data for the layout step
set channel [open $::env(ECO_CONES) w]
# registers whose instance name changed with their inferred type: new name, release's name
puts $channel "set eco_renamed {"
foreach pair $renamed {
  puts $channel "  [list $pair]"
}
puts $channel "}"
puts $channel "set eco_endpoints {"
foreach endpoint $endpoints {
  puts $channel "  [list $endpoint]"
}
puts $channel "}"
puts $channel "set eco_cells {"
dict for {name cell} $cells {
  puts $channel "  [list [list $name {*}$cell]]"
}
puts $channel "}"
close $channel
utl::info FLW 1007 "[llength $endpoints] registers ([llength $rebuilt] rebuilt up to [dict size $cuts] cut points), [dict size $cells] cells in their cones, written to $::env(ECO_CONES)"

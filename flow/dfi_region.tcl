set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the DFI side of both crossings lives in the south strip, below the tag band
# and its keep-outs and across the span of the DRAM controller pins, so it is
# fenced there before the first placement pulls it north
set band_bottom ""
set band_left ""
set band_right ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} {
    continue
  }
  set box [$inst getBBox]
  foreach {value edge} [list [$box yMin] band_bottom [$box xMin] band_left [$box xMax] band_right] {
    if {[set $edge] eq "" || ($edge eq "band_right" ? $value > [set $edge] : $value < [set $edge])} {
      set $edge $value
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] < $band_bottom && [$box yMax] > $band_bottom} {
    set band_bottom [$box yMin]
  }
}
set core [$block getCoreArea]
set middle [expr {($band_left + $band_right) / 2}]
set half_span [expr {60 * $dbu}]
set region [odb::dbRegion_create $block dfi_side]
odb::dbBox_create $region [expr {$middle - $half_span}] [$core yMin] [expr {$middle + $half_span}] $band_bottom
set group [odb::dbGroup_create $region dfi_side]

# members are the registers and clock gates clocked from dfi_clk, and the
# logic that only they and the DRAM controller ports drive and load; logic
# with one input from the core side stays outside, so that only a FIFO's read
# data and its Gray pointer cross the band
proc clocked_by_port {net port} {
  foreach bterm [$net getBTerms] {
    return [expr {[$bterm getName] eq $port}]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [clocked_by_port [[[$iterm getInst] findITerm CLK] getNet] $port]
    }
  }
  return 0
}

set ::dfi_ports {^(dc_|dfi_rst_n$)}
set ::dfi_member [dict create]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    if {[$clock_pin getNet] ne "NULL" && [clocked_by_port [$clock_pin getNet] dfi_clk]} {
      dict set ::dfi_member [$inst getName] 1
    }
  } elseif {![string match TIE* [$master getName]]} {
    dict set ::dfi_member [$inst getName] 0
    lappend logic $inst
  }
}

proc inside {net} {
  foreach bterm [$net getBTerms] {
    if {![regexp $::dfi_ports [$bterm getName]]} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![dict exists $::dfi_member $name] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# logic leaves the set until every net around what is left stays inside it
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst $logic {
    set alone 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial] && [$net getSigType] eq "SIGNAL" && ![inside $net]} {
        set alone 0
        break
      }
    }
    if {$alone} {
      lappend kept $inst
    } else {
      dict unset ::dfi_member [$inst getName]
      set changed 1
    }
  }
  set logic $kept
}

set registers 0
dict for {name register} $::dfi_member {
  $group addInst [$block findInst $name]
  incr registers $register
}
if {$registers == 0} {
  utl::error FLW 930 "no register is clocked from dfi_clk"
}
utl::info FLW 931 "[dict size $::dfi_member] cells of the DFI side, $registers of them registers, fenced in the south strip"

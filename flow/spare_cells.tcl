set ::spare_block [ord::get_db_block]
set ::spare_db [ord::get_db]

# one group: registers with scan, multiplexers, gates, inverters and buffers
set ::spare_mix {
  SDFHx1_ASAP7_75t_L 4 flop
  AO22x1_ASAP7_75t_R 4 mux
  AOI22x1_ASAP7_75t_R 2 aoi22
  NAND2x1_ASAP7_75t_R 4 nand2
  NOR2x1_ASAP7_75t_R 4 nor2
  AND2x2_ASAP7_75t_R 2 and2
  OR2x2_ASAP7_75t_R 2 or2
  NAND3x1_ASAP7_75t_R 2 nand3
  NOR3x1_ASAP7_75t_R 2 nor3
  AOI21x1_ASAP7_75t_R 2 aoi21
  OAI21x1_ASAP7_75t_R 2 oai21
  XOR2x1_ASAP7_75t_R 2 xor2
  XNOR2x1_ASAP7_75t_R 2 xnor2
  INVx2_ASAP7_75t_R 4 inv
  BUFx2_ASAP7_75t_R 2 buf
  BUFx4_ASAP7_75t_R 2 bufx4
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_groups $::env(SPARE_GROUPS)
set spare_columns $::env(SPARE_TILE_COLUMNS)
set spare_rows $::env(SPARE_TILE_ROWS)
# pins on one tie cell, so that no tie net spans the whole group
set spare_tie_load 20

proc spare_master {name} {
  set master [$::spare_db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1110 "spare cells: no master $name"
  }
  return $master
}

# tiles of the core, ranked by the logic placed in them
set core [$::spare_block getCoreArea]
set tile_w [expr {([$core xMax] - [$core xMin]) / $spare_columns}]
set tile_h [expr {([$core yMax] - [$core yMin]) / $spare_rows}]
array set count {}
array set sum_x {}
array set sum_y {}
foreach inst [$::spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  set tile [expr {min($spare_columns - 1, ($x - [$core xMin]) / $tile_w)}],[expr {min($spare_rows - 1, ($y - [$core yMin]) / $tile_h)}]
  incr count($tile)
  set sum_x($tile) [expr {[info exists sum_x($tile)] ? $sum_x($tile) + $x : $x}]
  set sum_y($tile) [expr {[info exists sum_y($tile)] ? $sum_y($tile) + $y : $y}]
}
set ranked {}
foreach tile [array names count] {
  lappend ranked [list $tile $count($tile)]
}
set ranked [lsort -index 0 $ranked]
set ranked [lsort -integer -decreasing -index 1 $ranked]
if {[llength $ranked] < $spare_groups} {
  utl::error FLW 1111 "spare cells: [llength $ranked] tiles hold logic, $spare_groups groups asked for"
}

# each group starts at its tile's centre of logic, in a block that
# detailed placement legalizes and the next hook fixes
set dbu [$::spare_block getDbUnitsPerMicron]
set created 0
set held {}
for {set group 0} {$group < $spare_groups} {incr group} {
  lassign [lindex $ranked $group] tile cells
  set cx [expr {$sum_x($tile) / $cells}]
  set cy [expr {$sum_y($tile) / $cells}]
  set prefix [format "spare_%02d" $group]
  set slot 0
  set tie_net NULL
  set tie_pins $spare_tie_load
  set ties 0
  foreach {name number kind} $::spare_mix {
    set master [spare_master $name]
    for {set i 0} {$i < $number} {incr i} {
      set inst [odb::dbInst_create $::spare_block $master ${prefix}_${kind}_$i]
      $inst setLocation [expr {$cx + ($slot % 6) * round(1.3 * $dbu)}] [expr {$cy + ($slot / 6) * round(0.54 * $dbu)}]
      $inst setPlacementStatus PLACED
      incr slot
      incr created
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {$tie_pins == $spare_tie_load} {
          set tie [odb::dbInst_create $::spare_block [spare_master $spare_tie] ${prefix}_tie_$ties]
          $tie setLocation [expr {$cx - round(1.3 * $dbu)}] [expr {$cy + $ties * round(0.54 * $dbu)}]
          $tie setPlacementStatus PLACED
          set tie_net [odb::dbNet_create $::spare_block ${prefix}_low_$ties]
          [$tie findITerm L] connect $tie_net
          lappend held $tie $tie_net
          set tie_pins 0
          incr ties
          incr created
        }
        $iterm connect $tie_net
        incr tie_pins
      }
      # a held flop stops the clock tree builder, so registers stay free
      if {$kind ne "flop"} {
        lappend held $inst
      }
    }
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
global_connect
utl::info FLW 1112 "spare cells: $created cells in $spare_groups groups, tiles of [expr {$tile_w / $dbu}] by [expr {$tile_h / $dbu}] um"

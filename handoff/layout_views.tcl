read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# abstract with every used layer blocked; the obstructions on M8 and M9 are
# cut back to the straps afterwards
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_RAW_LEF)

# supply straps on the layers that the chip level may route over the block
set file [open $::env(HANDOFF_STRAPS) w]
puts $file "# net layer x1 y1 x2 y2 (um)"
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $::env(HANDOFF_OPEN_LAYERS)} {
        continue
      }
      puts $file [format "%s %s %.3f %.3f %.3f %.3f" [$net getName] $layer \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
close $file

# netlist with the cells that only the layout needs (fill, decap and taps)
write_verilog $::env(HANDOFF_NETLIST_PHYSICAL)

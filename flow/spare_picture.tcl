# the README's layout picture: the routed layout over exactly the die, so that
# flow/spare_boxes.py can place each spare group on it by its coordinates
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set area [list [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] \
  [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]
# supply straps and signal wiring are hidden, as in the flow's picture
save_image -area $area -width $::env(LAYOUT_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} $::env(LAYOUT_PNG)
puts "LAYOUT die $area"

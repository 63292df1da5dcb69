# the floorplan stage repairs timing before any later stage bars cells, and
# without the bar it swapped nearly every flop to RVT
set_dont_use $::env(DONT_USE_CELLS)

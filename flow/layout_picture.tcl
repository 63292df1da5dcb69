foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# supply straps and signal wiring are hidden, so that macros, channels, cell
# rows and clock wiring show; cells are drawn only when they span a few
# pixels, so the image is made large and reduced for the README
save_image -width 1920 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} $::env(LAYOUT_PNG)

source flow/pia_tile/settings.tcl
read_db $build/7_eco.odb

# fill and taps hide the routing at this scale
gui::show {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::fit
  save_image -resolution 0.2 $build/final.png
} false

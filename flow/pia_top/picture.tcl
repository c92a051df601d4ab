source flow/pia_top/settings.tcl
read_db $build/placed.odb

# Supply straps would cover the cells, and cells are too small to draw at
# this scale, so the placement density map shows them.
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
  gui::set_heatmap Placement rebuild
  gui::fit
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  save_image -resolution [expr { $width / 2400.0 }] $build/placed.png
} false

source flow/pia_top/settings.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "7_eco"}]
read_db $build/$stage.odb

# signal routing over the tile row and the strip, without supplies, fill and taps
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::fit
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  save_image -resolution [expr { $width / 2400.0 }] $build/[expr {$stage eq "7_eco" ? "final" : $stage}].png
} false

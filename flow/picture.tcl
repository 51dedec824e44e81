# Layout picture

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Show cells and the macros' Metal4 obstructions and pins, without the grid, tracks or rails
proc save_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/Metal4" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr { $height / $::env(FLOW_PICTURE_HEIGHT) }] $::env(FLOW_PICTURE)
}
gui::show save_picture false
puts "PICTURE: wrote $::env(FLOW_PICTURE)"

# Routed layout picture

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Show the signal and clock wires on Metal2 to Metal5 over the macros, without cells or grid
proc save_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr { $height / $::env(FLOW_PICTURE_HEIGHT) }] $::env(FLOW_PICTURE)
}
gui::show save_picture false
puts "PICTURE: wrote $::env(FLOW_PICTURE)"

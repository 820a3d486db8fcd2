read_db $::env(PICTURE_ODB)

# the picture is drawn by the GUI, which runs the commands below and closes again
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/Signal" visible $::env(PICTURE_WIRES)
  gui::set_display_controls "Nets/Clock" visible $::env(PICTURE_WIRES)
  gui::set_display_controls "Nets/Power" visible $::env(PICTURE_POWER)
  gui::set_display_controls "Nets/Ground" visible $::env(PICTURE_POWER)
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
} false

read_db $::env(IMAGE_DATABASE)

proc save_picture { } {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "Nets/Power" visible $::env(IMAGE_SUPPLY)
  gui::set_display_controls "Nets/Ground" visible $::env(IMAGE_SUPPLY)
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  set group [[ord::get_db_block] findGroup capture_row]
  if { $group != "NULL" } {
    foreach inst [$group getInsts] {
      gui::highlight_inst [$inst getName] 0
    }
  }
  save_image -width $::env(IMAGE_PIXELS) $::env(IMAGE_FILE)
}

# save_image renders only once the window is up, so the picture is taken from inside it
gui::show "save_picture; exit" false

# Layout picture of one stage's database, for the run records

# save_image draws only once the viewer is up.
proc take_picture {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution $::env(ZAE_IMAGE_RESOLUTION) $::env(ZAE_IMAGE_FILE)
}

read_db $::env(ZAE_IMAGE_DATABASE)
gui::show take_picture false

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# the display controls work only inside the viewer, which runs the views and quits
proc save_views { } {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  set pixels [expr {[info exists ::env(IMAGE_PIXELS)] ? $::env(IMAGE_PIXELS) : 1600}]
  set resolution [expr {$height / double($pixels)}]
  set stem $::env(IMAGE_STEM)

  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution ${stem}_routing.png

  # clock nets alone over the cells
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  save_image -resolution $resolution ${stem}_clock.png
}

gui::show save_views false

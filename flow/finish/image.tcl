foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# the change's cells highlighted over the routed layout
proc save_views { } {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  set pixels [expr {[info exists ::env(IMAGE_PIXELS)] ? $::env(IMAGE_PIXELS) : 1600}]
  set resolution [expr {$height / double($pixels)}]

  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution $::env(IMAGE_STEM)_routing.png

  set names [open $::env(IMAGE_ADDED)]
  foreach name [split [string trim [read $names]] \n] {
    select -type Inst -name $name -highlight 0
  }
  close $names
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  save_image -resolution $resolution $::env(IMAGE_STEM)_added.png
}

gui::show save_views false

# Picture of the routed layout, the one that doc/layout.png holds

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

proc save_picture {} {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  gui::fit
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution [expr {$height / 480.0}] [file normalize $::env(PICTURE)]
}

# The display controls exist only in the GUI, which runs the procedure and
# returns
gui::show save_picture false

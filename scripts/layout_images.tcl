# Pictures of the placed layout and of its global-routing congestion

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Every gcell edge over capacity in the global route becomes a marker
set congestion [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(CONGESTION)]
puts "Images: [$congestion getMarkerCount] congested gcell edges"

proc save_pictures {} {
  global congestion
  set images [file normalize $::env(IMAGES)]
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]

  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution [expr {$height / 900.0}] $images/placement.png

  gui::select_marker_category $congestion
  save_image -resolution [expr {$height / 1200.0}] $images/congestion.png
}

# The display controls exist only in the GUI, which runs the procedure and
# returns
gui::show save_pictures false

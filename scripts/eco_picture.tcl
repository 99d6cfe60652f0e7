# Close-up of the nets that an ECO changed, highlighted on the routed layout

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set nets {}
set list [open $::env(ECO_NETS)]
while {[gets $list line] >= 0} {
  lappend nets [lindex $line 0]
}
close $list

# The window: the cells on the changed nets, tie nets aside, with a margin
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach net [$block getNets] {
  if {[string map {\\ ""} [$net getName]] ni $nets} {
    continue
  }
  if {[string match "spare_*" [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin [expr {20 * [$block getDefUnits]}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  ord::dbu_to_microns $value
}]

proc save_picture {} {
  global nets area
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $nets {
    select -type Net -name $name -highlight 0
  }
  save_image -area $area -resolution [expr {([lindex $area 3] - [lindex $area 1]) / 900.0}] [file normalize $::env(PICTURE)]
}

gui::show save_picture false

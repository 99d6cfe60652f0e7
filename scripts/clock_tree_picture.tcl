# Picture of the clk_evt trunk and the worst setup paths over the layout

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source constraints/func.sdc

set block [ord::get_db_block]

# Trunk nets, and the tap nets below them
set trunk {}
set taps {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match clk_evt_trunk_tap_* $name]} {
    lappend taps $name
  } elseif {[string match clk_evt_trunk_* $name]} {
    lappend trunk $name
  }
}
if {[llength $trunk] == 0} {
  error "no clk_evt trunk net in [file tail $::env(DEF)]"
}

# Nets of the worst setup paths at ss, from the pins on each path; a pin
# that names no net (a port, or a point of no pin) is passed over
set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count $::env(PATHS) -sort_by_slack] {
  foreach point [get_property $path points] {
    if {[catch {get_full_name [get_property $point pin]} name]} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      continue
    }
    set net [get_nets -quiet -of_objects $pins]
    if {[llength $net] == 1} {
      lappend paths [get_full_name $net]
    }
  }
}
set paths [lsort -unique $paths]

proc save_picture {} {
  global trunk taps paths block
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $taps {
    select -type Net -name $name -highlight 1
  }
  foreach name $trunk {
    select -type Net -name $name -highlight 0
  }
  foreach name $paths {
    select -type Net -name $name -highlight 3
  }
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  save_image -resolution [expr {$width / 1000.0}] [file normalize $::env(PICTURE)]
}

puts [format "Picture: %d trunk nets, %d tap nets, %d nets on the %d worst setup paths" \
  [llength $trunk] [llength $taps] [llength $paths] $::env(PATHS)]
gui::show save_picture false

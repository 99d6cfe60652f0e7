# Outline, PLL keep-out, SRAM placement and pins of balaton_evr
#
# This runs before the flow initializes the floorplan. It builds the whole
# floorplan itself and then hands the same die and core to the flow, whose own
# initialize_floorplan makes the rows again and cuts them at our blockages.

source [file join [file dirname [info script]] scan_twin.tcl]

# The flow sources this file inside a procedure: our own procedures share
# these through the global namespace
global block dbu

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_w [expr {[$site getWidth] / double($dbu)}]
set row_h  [expr {[$site getHeight] / double($dbu)}]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# Snap down or up to a multiple of step counted from origin
proc snap {value step {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}
proc snap_up {value step {origin 0.0}} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}]
}

# SRAM top edges sit 0.8 um above a multiple of 6.9 um. Stacked SRAMs of this
# kind route at that offset in sky130hd, while others have overflowed at
# their pins.
proc sram_top_up {top} {
  return [expr {ceil(($top - 0.8) / 6.9 - 1e-9) * 6.9 + 0.8}]
}
proc sram_top_down {top} {
  return [expr {floor(($top - 0.8) / 6.9 + 1e-9) * 6.9 + 0.8}]
}

# Flow settings
set utilization  [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect       $::env(FLOORPLAN_ASPECT)
set max_area     $::env(FLOORPLAN_MAX_AREA)
set keepout_part $::env(KEEPOUT_PART)
set halo         $::env(SRAM_HALO)
set channel      $::env(SRAM_CHANNEL)
set west_channel $::env(WEST_CHANNEL)
set east_channel $::env(EAST_CHANNEL)
set north_band   $::env(NORTH_BAND)
set log_gap      $::env(LOG_KEEPOUT_GAP)
set margin_x     [expr {12 * $site_w}]
set margin_y     [expr {2 * $row_h}]

# Standard cells and SRAMs
# Flops count at their scan twin's area, since the swap follows the floorplan.
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend srams $inst
    continue
  }
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set slice_srams {}
set log_srams {}
foreach inst $srams {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^gen_slice\[(\d+)\]} $name -> slice]} {
    lappend slice_srams [list $slice $inst]
  } elseif {[regexp {^u_log_(lo|hi)[./]} $name -> half]} {
    dict set log_srams $half $inst
  } else {
    error "SRAM $name belongs to no planned position"
  }
}
set slice_srams [lsort -integer -index 0 $slice_srams]
if {[dict size $log_srams] != 2} {
  error "expected the two log SRAMs, found [dict keys $log_srams]"
}

set sram_master [[lindex $srams 0] getMaster]
set sram_w [expr {[$sram_master getWidth] / double($dbu)}]
set sram_h [expr {[$sram_master getHeight] / double($dbu)}]
set sram_halo_area [expr {[llength $srams] * ($sram_w + 2 * $halo) * ($sram_h + 2 * $halo)}]

# Outline
# Placeable core = core less the SRAMs with their halos and less the
# keep-out. Grow the die at the fixed aspect until the cells fill it to the
# target utilization.
set die_h 1000.0
while {1} {
  set die_w [expr {$aspect * $die_h}]
  set core [expr {($die_w - 2 * $margin_x) * ($die_h - 2 * $margin_y)}]
  set keepout [expr {($die_w / $keepout_part - $margin_x) * ($die_h / $keepout_part - $margin_y)}]
  set placeable [expr {$core - $sram_halo_area - $keepout}]
  if {$utilization * $placeable >= $cell_area} {
    break
  }
  set die_h [expr {$die_h + 1.0}]
}

set rows  [expr {int(ceil(($die_h - 2 * $margin_y) / $row_h))}]
set sites [expr {int(ceil(($die_w - 2 * $margin_x) / $site_w))}]
set die_w [expr {$sites * $site_w + 2 * $margin_x}]
set die_h [expr {$rows * $row_h + 2 * $margin_y}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_w - $margin_x}]
set core_y1 [expr {$die_h - $margin_y}]

puts [format "Floorplan: standard cells %.0f um2 with scan, %d SRAMs" $cell_area [llength $srams]]
puts [format "Floorplan: die %.2f x %.2f um (%.3f mm2)" $die_w $die_h [expr {$die_w * $die_h / 1e6}]]
if {$die_w * $die_h > $max_area} {
  error [format "die of %.3f mm2 is over the %.3f mm2 limit" [expr {$die_w * $die_h / 1e6}] [expr {$max_area / 1e6}]]
}

set die_area  [list 0 0 $die_w $die_h]
set core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
initialize_floorplan -die_area $die_area -core_area $core_area -site [$site getName]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# PLL keep-out
# South-east corner, a fixed share of each side, with an obstruction on every
# routing layer, which also stops the power grid. The placement blockage
# reaches one row and a few sites further, so that the rails of the nearest
# rows stay clear of the obstruction.
set keepout_x [snap [expr {$die_w - $die_w / $keepout_part}] $site_w $core_x0]
set keepout_y [expr {$core_y0 + ceil(($die_h / $keepout_part - $core_y0) / $row_h) * $row_h}]
foreach layer {li1 met1 met2 met3 met4 met5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [um $keepout_x] 0 [um $die_w] [um $keepout_y]
}
odb::dbBlockage_create $block [um [expr {$keepout_x - 4 * $site_w}]] [um $core_y0] \
  [um $core_x1] [um [expr {$keepout_y + $row_h}]]
puts [format "Floorplan: keep-out %.2f x %.2f um at the south-east corner" [expr {$die_w - $keepout_x}] $keepout_y]

proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

# Slice SRAMs
# Three columns of four at R0, slice s in column s/4 and row s%4 counted
# from the north. Port 1 (prefetch) faces north and east, towards the slice
# control logic above the SRAM and in the channel to its right.
set block_top [expr {$die_h - $north_band}]
set row_tops {}
set top [sram_top_down $block_top]
for {set row 0} {$row < 4} {incr row} {
  lappend row_tops $top
  set top [sram_top_down [expr {$top - $sram_h - $channel}]]
}
set column_x {}
for {set column 0} {$column < 3} {incr column} {
  lappend column_x [snap_up [expr {$west_channel + $column * ($sram_w + $channel)}] $site_w $core_x0]
}
foreach entry $slice_srams {
  lassign $entry slice inst
  set x [lindex $column_x [expr {$slice / 4}]]
  set y [expr {[lindex $row_tops [expr {$slice % 4}]] - $sram_h}]
  place_sram $inst $x $y R0
}
set slice_right [expr {[lindex $column_x end] + $sram_w}]
set south_band  [expr {[lindex $row_tops end] - $sram_h - $core_y0}]

# Log SRAMs
# Stacked in the east column from just above the keep-out, rotated so that
# the bottom edge (port 0, orderer writes) faces west and the top edge
# (port 1, ring readback) faces the east edge channel.
set log_x [snap [expr {$die_w - $east_channel - $sram_h}] $site_w $core_x0]
set lo_top [sram_top_up [expr {$keepout_y + $log_gap + $sram_w}]]
set hi_top [sram_top_up [expr {$lo_top + $channel + $sram_w}]]
place_sram [dict get $log_srams lo] $log_x [expr {$lo_top - $sram_w}] R270
place_sram [dict get $log_srams hi] $log_x [expr {$hi_top - $sram_w}] R270
set orderer_strip [expr {$log_x - $slice_right}]

puts [format "Floorplan: orderer strip %.1f um, south band %.1f um, channel band %.1f um" \
  $orderer_strip $south_band [expr {$core_y1 - [lindex $row_tops 0]}]]
if {$orderer_strip < 2 * $halo + 20} {
  error [format "orderer strip of %.1f um leaves no rows between slice and log SRAMs" $orderer_strip]
}
if {$south_band < 2 * $halo} {
  error [format "south band of %.1f um leaves no rows under the slice SRAMs" $south_band]
}
if {$hi_top > $block_top} {
  error [format "log SRAMs reach %.1f um, into the channel band" $hi_top]
}

# SRAM halos
foreach inst $srams {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [um $halo]}] [expr {[$box yMin] - [um $halo]}] \
    [expr {[$box xMax] + [um $halo]}] [expr {[$box yMax] + [um $halo]}]
}

# Pins
# North: channel c owns trig_pulse[c] and trig_code[6c+5:6c], seven pins
# side by side, channel 0 at the west end.
set north_pins {}
set channels [llength [get_ports trig_pulse*]]
for {set c 0} {$c < $channels} {incr c} {
  lappend north_pins "trig_pulse\[$c\]"
  for {set bit [expr {6 * $c}]} {$bit < 6 * $c + 6} {incr bit} {
    lappend north_pins "trig_code\[$bit\]"
  }
}
set pitch [expr {($die_w - 60.0) / ([llength $north_pins] - 1)}]
set x 30.0
foreach pin $north_pins {
  place_pin -pin_name $pin -layer met2 -location [list $x $die_h] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# West, lower part: the SerDes words beside the stream decoder
set west_pins {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend west_pins "rx_data\[$bit\]"
  if {$bit == 7} {
    lappend west_pins clk_rx
  }
}
lappend west_pins "rx_k\[0\]" "rx_k\[1\]"
set y 40.0
foreach pin $west_pins {
  place_pin -pin_name $pin -layer met3 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + 6.0}]
}

# South: reset, test, ring and permits from the west, then the event clock
# group last, with clk_evt closest to the keep-out.
set south_pins {rx_rst_n scan_clk scan_en test_mode "test_domain\[0\]" "test_domain\[1\]"}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south_pins ring_rst_n clk_ring ring_in_valid
for {set bit 0} {$bit < 8} {incr bit} {
  lappend south_pins "ring_in_data\[$bit\]"
}
lappend south_pins ring_out_valid
for {set bit 0} {$bit < 8} {incr bit} {
  lappend south_pins "ring_out_data\[$bit\]"
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend south_pins "ilk_permit\[$bit\]"
}
set pitch [expr {($keepout_x - 100.0) / ([llength $south_pins] - 1)}]
set x 40.0
foreach pin $south_pins {
  place_pin -pin_name $pin -layer met2 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
set x [expr {$keepout_x - 35.0}]
foreach pin {evt_rst_n evt_pll_locked clk_evt} {
  place_pin -pin_name $pin -layer met2 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + 10.0}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the floorplan"
  }
}

# The flow builds its rows from this die and core
set ::env(DIE_AREA)  $die_area
set ::env(CORE_AREA) $core_area

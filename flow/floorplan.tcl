# Outline, PLL keep-out, SRAM placement and pins of balaton_evr
#
# This runs before the flow initializes the floorplan. It builds the whole
# floorplan itself and then hands the same die and core to the flow, whose own
# initialize_floorplan makes the rows again and cuts them at our blockages.

source [file join [file dirname [info script]] scan_twin.tcl]

# The flow sources this file inside a procedure: our own procedures share
# these through the global namespace
global block dbu aspect margin_x margin_y site_w row_h keepout_part halo columns rows \
  west_channel column_channel row_channel log_row_channel log_edge log_channel south_logic sram_w sram_h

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

# The SRAM edge that carries the port 1 data pins (the top edge at R0) sits
# 0.8 um above a multiple of 6.9 um. Stacked SRAMs of this kind route at that
# offset in sky130hd, while others have overflowed at their pins.
proc pin_edge_up {y} {
  return [expr {ceil(($y - 0.8) / 6.9 - 1e-9) * 6.9 + 0.8}]
}

# Flow settings
set utilization    [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect         $::env(FLOORPLAN_ASPECT)
set max_area       $::env(FLOORPLAN_MAX_AREA)
set keepout_part   $::env(KEEPOUT_PART)
set halo           $::env(SRAM_HALO)
set columns        $::env(SLICE_COLUMNS)
set west_channel   $::env(WEST_CHANNEL)
set column_channel $::env(COLUMN_CHANNEL)
set row_channel    $::env(ROW_CHANNEL)
set log_row_channel $::env(LOG_ROW_CHANNEL)
set log_edge       $::env(LOG_EDGE_CHANNEL)
set log_channel    $::env(LOG_CHANNEL)
set south_logic    $::env(SOUTH_LOGIC_WIDTH)
set orderer_min    $::env(ORDERER_STRIP)
set north_min      $::env(NORTH_BAND)
set edge_min       $::env(EDGE_CHANNEL_MIN)
set margin_x       [expr {12 * $site_w}]
set margin_y       [expr {2 * $row_h}]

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
set slices [llength $slice_srams]
set rows [expr {($slices + $columns - 1) / $columns}]
if {[dict size $log_srams] != 2} {
  error "expected the two log SRAMs, found [dict keys $log_srams]"
}

set sram_master [[lindex $srams 0] getMaster]
set sram_w [expr {[$sram_master getWidth] / double($dbu)}]
set sram_h [expr {[$sram_master getHeight] / double($dbu)}]

# Arrangement for a die height: SRAM positions, the routing channels inside
# the slice array and what they leave open to placement
proc arrangement {die_h} {
  global aspect margin_x margin_y site_w row_h keepout_part halo columns rows \
    west_channel column_channel row_channel log_row_channel log_edge log_channel south_logic sram_w sram_h
  set die_w [expr {$aspect * $die_h}]
  set sites [expr {int(ceil(($die_w - 2 * $margin_x) / $site_w))}]
  set row_count [expr {int(ceil(($die_h - 2 * $margin_y) / $row_h))}]
  set die_w [expr {$sites * $site_w + 2 * $margin_x}]
  set die_h [expr {$row_count * $row_h + 2 * $margin_y}]
  set core_x0 $margin_x
  set core_y0 $margin_y
  set core_x1 [expr {$die_w - $margin_x}]
  set core_y1 [expr {$die_h - $margin_y}]
  set keepout_x [snap [expr {$die_w - $die_w / $keepout_part}] $site_w $core_x0]
  set keepout_y [expr {$core_y0 + ceil(($die_h / $keepout_part - $core_y0) / $row_h) * $row_h}]

  set log_bottom [pin_edge_up [expr {$core_y0 + $log_edge}]]
  set log_top    [expr {$log_bottom + $sram_h}]
  set lo_x [snap_up [expr {$core_x0 + $south_logic}] $site_w $core_x0]
  set hi_x [snap_up [expr {$lo_x + $sram_w + $log_channel}] $site_w $core_x0]
  set log_right [expr {$hi_x + $sram_w}]

  set row_bottoms {}
  set bottom [expr {$log_top + $log_row_channel}]
  for {set row 0} {$row < $rows} {incr row} {
    set top [pin_edge_up [expr {$bottom + $sram_h}]]
    set row_bottoms [linsert $row_bottoms 0 [expr {$top - $sram_h}]]
    set bottom [expr {$top + $row_channel}]
  }
  set array_top [expr {[lindex $row_bottoms 0] + $sram_h}]
  set column_x {}
  for {set column 0} {$column < $columns} {incr column} {
    lappend column_x [snap_up [expr {$core_x0 + $west_channel + $column * ($sram_w + $column_channel)}] $site_w $core_x0]
  }
  set slice_right [expr {[lindex $column_x end] + $sram_w}]

  # Routing channels: the slice array from the west edge to the halo of
  # column 2 and from the log SRAM halo to the halo of row 0, less the slice
  # SRAMs and their halos, and the channels under and between the log SRAMs
  set sram_box [expr {($sram_w + 2 * $halo) * ($sram_h + 2 * $halo)}]
  set array_w [expr {$slice_right + $halo - $core_x0}]
  set array_h [expr {$array_top - $log_top}]
  set under_log [expr {($log_right - $lo_x + 2 * $halo) * ($log_bottom - $halo - $core_y0)}]
  set between_log [expr {($log_channel - 2 * $halo) * ($sram_h + 2 * $halo)}]
  set channel_area [expr {$array_w * $array_h - $columns * $rows * $sram_box + $under_log + $between_log}]

  set core [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set keepout [expr {($core_x1 - $keepout_x) * ($keepout_y - $core_y0)}]
  set placeable [expr {$core - ($columns * $rows + 2) * $sram_box - $channel_area - $keepout}]

  return [dict create die_w $die_w die_h $die_h core_x0 $core_x0 core_y0 $core_y0 core_x1 $core_x1 core_y1 $core_y1 \
    keepout_x $keepout_x keepout_y $keepout_y log_bottom $log_bottom log_top $log_top lo_x $lo_x hi_x $hi_x \
    log_right $log_right row_bottoms $row_bottoms array_top $array_top column_x $column_x slice_right $slice_right \
    channel_area $channel_area placeable $placeable]
}

# Outline
# The routing channels take their widths from the wire counts and hold no
# logic. The die grows at the fixed aspect until the cells fill what is left
# of the core, less the SRAMs with their halos, the routing channels and the
# keep-out, to the target utilization, and until the orderer strip and the
# channel band reach their minimum.
set die_h 1500.0
while {1} {
  set plan [arrangement $die_h]
  set ok [expr {$utilization * [dict get $plan placeable] >= $cell_area
                && [dict get $plan core_x1] - [dict get $plan slice_right] >= $orderer_min
                && [dict get $plan core_y1] - [dict get $plan array_top] >= $north_min}]
  if {$ok} {
    break
  }
  set die_h [expr {$die_h + 1.0}]
}
dict with plan {}

puts [format "Floorplan: standard cells %.0f um2 with scan, %d SRAMs" $cell_area [llength $srams]]
puts [format "Floorplan: die %.2f x %.2f um (%.3f mm2)" $die_w $die_h [expr {$die_w * $die_h / 1e6}]]
puts [format "Floorplan: routing channels %.3f mm2, open to placement %.3f mm2, utilization %.1f%%" \
  [expr {$channel_area / 1e6}] [expr {$placeable / 1e6}] [expr {100.0 * $cell_area / $placeable}]]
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

# Log SRAMs
# A row in the south band, low word to the west, between the south-band logic
# and the orderer. R180 turns port 0 (orderer writes) to the top and east
# edges, towards the orderer, and port 1 (ring readback) to the bottom and
# west edges, towards the register file.
place_sram [dict get $log_srams lo] $lo_x $log_bottom R180
place_sram [dict get $log_srams hi] $hi_x $log_bottom R180

# Slice SRAMs
# Three columns at R0, slice s in column s/3 and row s%3 counted from the
# north, above the log row. Port 1 (prefetch) faces north and east.
foreach entry $slice_srams {
  lassign $entry slice inst
  set x [lindex $column_x [expr {$slice / $rows}]]
  set y [lindex $row_bottoms [expr {$slice % $rows}]]
  place_sram $inst $x $y R0
}

set orderer_strip [expr {$core_x1 - $slice_right}]
set orderer_south [expr {$keepout_x - $log_right}]
set north_band    [expr {$core_y1 - $array_top}]
puts [format "Floorplan: columns at %s um, row bottoms at %s um" \
  [join [lmap x $column_x {format %.1f $x}] ", "] [join [lmap y $row_bottoms {format %.1f $y}] ", "]]
puts [format "Floorplan: log SRAMs from %.1f to %.1f um, %.1f um short of the keep-out" $lo_x $log_right $orderer_south]
puts [format "Floorplan: orderer strip %.1f um, channel band %.1f um" $orderer_strip $north_band]
if {$orderer_south < $edge_min + $halo} {
  error [format "log SRAMs end %.1f um short of the keep-out" $orderer_south]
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

# South, west part: resets, test straps, ring and permits under the
# south-band logic
set south_pins {rx_rst_n ring_rst_n scan_clk scan_en test_mode "test_domain\[0\]" "test_domain\[1\]" clk_ring ring_in_valid}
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
set pitch [expr {min(10.0, ($south_logic - 40.0) / ([llength $south_pins] - 1))}]
set x 20.0
foreach pin $south_pins {
  place_pin -pin_name $pin -layer met2 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# South: the scan ports in chain order, since the chains of clk_evt are cut
# into strips from west to east. None sits under the log SRAMs, whose
# channel carries the readback.
set scan_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set segments [list [list [expr {$x + 10.0}] [expr {$lo_x - $halo - 20.0}]] \
  [list [expr {$log_right + $halo + 20.0}] [expr {$keepout_x - 60.0}]]]
set length 0.0
foreach segment $segments {
  set length [expr {$length + [lindex $segment 1] - [lindex $segment 0]}]
}
set pitch [expr {$length / ([llength $scan_pins] - 1)}]
set along 0.0
foreach pin $scan_pins {
  set offset $along
  foreach segment $segments {
    lassign $segment start end
    if {$offset <= $end - $start + 1e-6} {
      break
    }
    set offset [expr {$offset - ($end - $start)}]
  }
  place_pin -pin_name $pin -layer met2 -location [list [expr {$start + $offset}] 0] -force_to_die_boundary
  set along [expr {$along + $pitch}]
}

# South: the event clock group last, clk_evt closest to the keep-out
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

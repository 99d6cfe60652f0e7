# Standard-cell utilization of the placeable core on the final layout

read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Flow settings, from the lines "export NAME = value" of config.mk
set settings [open $::env(SETTINGS)]
while {[gets $settings line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*=\s*(\S+)\s*$} $line -> name value]} {
    set setting($name) $value
  }
}
close $settings

# Core less the SRAMs with their halos and less the keep-out. Taps, fillers
# and decaps are not counted as cells.
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [expr {$setting(SRAM_HALO) * $dbu}]
set placeable [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set box [$inst getBBox]
    set placeable [expr {$placeable - ([$box getDX] + 2 * $halo) * ([$box getDY] + 2 * $halo)}]
  } elseif {$type ni {CORE_WELLTAP CORE_SPACER} && ![string match *__decap_* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set keepout_x0 [expr {[$die xMax] - [$die xMax] / $setting(KEEPOUT_PART)}]
set keepout_y1 [expr {[$die yMax] / $setting(KEEPOUT_PART)}]
set placeable [expr {$placeable - double([$core xMax] - max($keepout_x0, [$core xMin])) * ($keepout_y1 - [$core yMin])}]
if {$placeable <= 0 || $cell_area == 0.0} {
  error "no placeable core or no cells in $::env(FINAL_DB)"
}

# The floorplan's utilization plus the margin that the flow allows for taps,
# repair and the scan_en tree
set utilization [expr {100.0 * $cell_area / $placeable}]
set limit [expr {$setting(FLOORPLAN_UTILIZATION) + $setting(PLACED_UTILIZATION_MARGIN)}]
set verdict [expr {$utilization <= $limit ? "PASS" : "MISS"}]
puts [format "%s utilization: %.1f%% of the placeable core (%.3f mm2 of cells in %.3f mm2, limit %s%%)" \
  $verdict $utilization [expr {$cell_area / $dbu / $dbu / 1e6}] [expr {$placeable / $dbu / $dbu / 1e6}] $limit]
exit [expr {$verdict ne "PASS"}]

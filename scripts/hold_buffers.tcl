# Area of the hold buffers against the standard-cell area of the final layout

set limit_pct 2.0

read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Hold repair names its buffers hold<number>. Taps, fillers and decaps are
# not counted as cells.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {BLOCK CORE_WELLTAP CORE_SPACER} || [string match *__decap_* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0.0} {
  error "no standard cells in $::env(FINAL_DB)"
}

set share [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$share < $limit_pct ? "PASS" : "MISS"}]
puts [format "%s hold_buffers: %d buffers, %.0f um2, %.2f%% of %.0f um2 of cells (limit %.1f%%)" \
  $verdict $hold_count $hold_area $share $cell_area $limit_pct]
exit [expr {$verdict ne "PASS"}]

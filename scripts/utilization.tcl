# Standard-cell utilization of the area open to the placer, at the floorplan
# or after routing

source [file join [file dirname [info script]] open_area.tcl]

set stage $::env(STAGE)
set stage_db [dict get {floorplan FLOORPLAN_DB routed FINAL_DB} $stage]
read_db $::env($stage_db)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Flow settings, from the lines "export NAME = value" of config.mk
set settings [open $::env(SETTINGS)]
while {[gets $settings line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*=\s*(\S+)\s*$} $line -> name value]} {
    set setting($name) $value
  }
}
close $settings

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cells of the database: taps, fillers and decaps do not count
set layout_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {BLOCK CORE_WELLTAP CORE_SPACER} && ![string match *__decap_* [$master getName]]} {
    set layout_area [expr {$layout_area + [master_area $master]}]
  }
}
set open [expr {[open_area $block] / $dbu / $dbu}]
if {$open <= 0 || $layout_area == 0.0} {
  error "no open area or no cells in $::env($stage_db)"
}

# At the floorplan the outline is judged by the synthesized netlist with
# every flop at its scan twin, as the floorplan sized it. The floorplan's
# own tie and setup repair has already changed the database's cells.
if {$stage eq "floorplan"} {
  set netlist [open $::env(SYNTH_NETLIST)]
  set cell_area 0.0
  while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*sky130_fd_sc_hd__(\w+)\s+\\?(\S+)\s*\($} $line -> cell name]} {
      continue
    }
    if {[regexp {^e?df} $cell] && ![regexp {^u_clkctl_(rx|evt)[./]} $name]} {
      set cell s$cell
    }
    set master [$db findMaster sky130_fd_sc_hd__$cell]
    if {$master eq "NULL"} {
      error "cell sky130_fd_sc_hd__$cell of $name is in no library"
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
  close $netlist
  if {$cell_area == 0.0} {
    error "no standard cells in $::env(SYNTH_NETLIST)"
  }
  puts [format "NOTE utilization floorplan: %.1f%% with the cells of the floorplan database (%.3f mm2)" \
    [expr {100.0 * $layout_area / $open}] [expr {$layout_area / 1e6}]]
} else {
  set cell_area $layout_area
}

# The floorplan sets the outline for the starting utilization. After
# routing the cells may fill the open area up to the limit that the
# specification derives from the channel band.
set limit [dict get [list floorplan $setting(FLOORPLAN_UTILIZATION) routed $setting(ROUTED_UTILIZATION_LIMIT)] $stage]
set utilization [expr {100.0 * $cell_area / $open}]
set verdict [expr {$utilization <= $limit ? "PASS" : "MISS"}]
puts [format "%s utilization %s: %.1f%% of the area open to the placer (%.3f mm2 of cells in %.3f mm2, limit %s%%)" \
  $verdict $stage $utilization [expr {$cell_area / 1e6}] [expr {$open / 1e6}] $limit]
exit [expr {$verdict ne "PASS"}]

# Power grid of balaton_evr
#
# met1 rails, met4 and met5 straps, vias onto the met4 supply pins of upright
# SRAMs where the met5 straps cross them. A rotated SRAM's met4 supply strips
# run parallel to met5, so each gets a met5 strap centred on it. Those straps
# go in a second pass over the built core grid: the first pass keeps its own
# met5 straps out of bands around them. The PLL keep-out carries an
# obstruction on every layer, so the grid stops at its edge.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set dbu   [$tech getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Supply strips of the rotated SRAMs, as {net centre} in database units
set strips {}
set rotated 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
    continue
  }
  incr rotated
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      if {[$layer getName] eq "met4" && [$box dx] > [$box dy]} {
        lappend strips [list [[$iterm getNet] getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}
set strips [lsort -integer -index 1 $strips]
if {$rotated > 0 && [llength $strips] == 0} {
  error "found no met4 supply strips on the $rotated rotated SRAMs"
}
if {[llength $strips] % 2 != 0} {
  error "rotated SRAM supply strips do not come in pairs: $strips"
}

# Keep the core met5 straps clear of each strip, its strap and the spacing
set met5 [$tech findLayer met5]
set band [expr {round(2.4 * $dbu)}]
set bands {}
foreach strip $strips {
  set centre [lindex $strip 1]
  lappend bands [odb::dbObstruction_create $block $met5 \
    [$core xMin] [expr {$centre - $band}] [$core xMax] [expr {$centre + $band}]]
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Upright SRAMs: vias where the met5 straps cross the met4 supply pins
define_pdn_grid -name sram_upright -voltage_domains CORE -macro \
  -cells {sky130_sram_.*} -orient {R0 R180 MX MY} -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram_upright -layers {met4 met5}

pdngen

foreach obstruction $bands {
  odb::dbObstruction_destroy $obstruction
}

# Rotated SRAMs: one met5 strap centred on each strip, across the core so
# that it meets the met4 straps. In a macro grid of its own such a strap ends
# at the SRAM's halo, where the core's met4 straps end too, and pdngen drops
# it as floating. Strips lie in pairs of opposite nets, and each pair is one
# strap set starting with the lower strip's net.
pdngen -reset
define_pdn_grid -existing
define_pdn_grid -name sram_rotated -voltage_domains CORE
set width 1.6
foreach {lower upper} $strips {
  lassign $lower net centre
  if {$net eq [lindex $upper 0]} {
    error "rotated SRAM strips at [lindex $lower 1] and [lindex $upper 1] are both on $net"
  }
  set spacing [expr {([lindex $upper 1] - $centre) / double($dbu) - $width}]
  set offset [expr {($centre - [$core yMin]) / double($dbu)}]
  set first [expr {[[$block findNet $net] getSigType] eq "POWER" ? "POWER" : "GROUND"}]
  add_pdn_stripe -grid sram_rotated -layer met5 -width $width -spacing $spacing \
    -pitch [expr {2.0 * [$core dy] / $dbu}] -offset $offset -starts_with $first -number_of_straps 1
}
add_pdn_connect -grid sram_rotated -layers {met4 met5}

# The flow runs pdngen once more after this file, which builds the second pass

# Port 0 read registers of the slice SRAMs beside their pins, after global
# placement

set block [ord::get_db_block]

# dout0 leaves the bottom edge half a cycle late, and its register feeds the
# register file a cycle later. The placer pulls these registers towards the
# register file, so each is put just under its dout0 pin, and its read flag
# under the middle of the data pins.
set gap [expr {round($::env(SRAM_HALO) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set moved 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^(gen_slice\[\d+\]\.u_slice\.u_sram)\.p0_(rdata\[(\d+)\]|read_q)} $name -> wrapper what bit]} {
    continue
  }
  set sram [$block findInst "$wrapper.u_macro"]
  set pin [$sram findITerm [expr {$bit eq "" ? "dout0\[16\]" : "dout0\[$bit\]"}]]
  set box [lindex [lindex [$pin getGeometries] 0] 1]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[[$sram getBBox] yMin] - $gap - [[$inst getMaster] getHeight]}]
  $inst setLocation $x $y
  incr moved
}
puts "Placement: $moved port 0 read registers beside their SRAM pins"

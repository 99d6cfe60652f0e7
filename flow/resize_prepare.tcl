# Read registers of the slice SRAMs beside their pins, between global
# placement and repair

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# dout0 and dout1 leave the bottom and top edges half a cycle late, and
# their registers feed the register file and the prefetch a cycle later. The
# placer pulls these registers towards their loads, so each is put just under
# its dout0 pin or just over its dout1 pin, inside the slice's regions, and
# the read flags at the middle of their data pins. A port 1 register left
# 120 um off its pin missed by 0.6 ns (run R21).
set gap [expr {round($::env(SRAM_HALO) * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^(gen_slice\[\d+\]\.u_slice\.u_sram)\.p([01])_(rdata\[(\d+)\]|read_q)} $name -> wrapper port what bit]} {
    continue
  }
  set sram [$block findInst "$wrapper.u_macro"]
  set pin [$sram findITerm [expr {$bit eq "" ? "dout${port}\[16\]" : "dout${port}\[$bit\]"}]]
  set box [lindex [lindex [$pin getGeometries] 0] 1]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$port == 0} {
    set y [expr {[[$sram getBBox] yMin] - $gap - [[$inst getMaster] getHeight]}]
  } else {
    set y [expr {[[$sram getBBox] yMax] + $gap}]
  }
  $inst setLocation $x $y
  incr moved
}
puts "Placement: $moved read registers beside their SRAM pins"

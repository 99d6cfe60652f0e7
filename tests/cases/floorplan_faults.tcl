# A placed layout with four planted faults, for the floorplan check
#
# Reads LEFS and DEF, writes FAULTY_DEF. The check must report each fault:
# a cell in the PLL keep-out, two trigger channels swapped at the north edge,
# a slice SRAM turned upside down and a scan chain cut in two.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# A standard cell into the keep-out corner
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {[$die xMax] - 20000}] 20000
    break
  }
}

# Channels 0 and 1 trade their pulse pins
set pulse0 [lindex [[$block findBTerm "trig_pulse\[0\]"] getBPins] 0]
set pulse1 [lindex [[$block findBTerm "trig_pulse\[1\]"] getBPins] 0]
set box0 [lindex [$pulse0 getBoxes] 0]
set box1 [lindex [$pulse1 getBoxes] 0]
set layer [$box0 getTechLayer]
set rect0 [list [$box0 xMin] [$box0 yMin] [$box0 xMax] [$box0 yMax]]
set rect1 [list [$box1 xMin] [$box1 yMin] [$box1 xMax] [$box1 yMax]]
odb::dbBox_destroy $box0
odb::dbBox_destroy $box1
odb::dbBox_create $pulse0 $layer {*}$rect1
odb::dbBox_create $pulse1 $layer {*}$rect0

# Slice 0's SRAM upside down, so that port 1 faces south
set sram [$block findInst {gen_slice\[0\].u_slice.u_sram.u_macro}]
$sram setPlacementStatus PLACED
$sram setOrient MX
$sram setPlacementStatus FIRM

# One scan chain cut in two
set count 0
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd ne "NULL" && [$scd getNet] ne "NULL" && [incr count] == 500} {
    $scd disconnect
    break
  }
}

write_def $::env(FAULTY_DEF)

# Copies the final layout with hold buffers of 3% of its cell area added,
# which scripts/hold_buffers.tcl must report as a miss
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell getType] eq "CORE"} {
    set area [expr {$area + double([$cell getWidth]) * [$cell getHeight]}]
  }
}
set count [expr {int(0.03 * $area / ([$master getWidth] * [$master getHeight]))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master hold[expr {900000 + $index}]
}
write_db $::env(FAULTY_DB)

# Copies the final layout with buffers of half its cell area added,
# which scripts/utilization.tcl must report as a miss
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell getType] eq "CORE"} {
    set area [expr {$area + double([$cell getWidth]) * [$cell getHeight]}]
  }
}
set count [expr {int(0.5 * $area / ([$master getWidth] * [$master getHeight]))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master extra_buffer_$index
}
write_db $::env(FAULTY_DB)

# Copies the final layout with an inverter abutting a tie cell, which
# scripts/tie_neighbours.tcl must report
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    set box [$inst getBBox]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_1] tie_fault_inverter]
    $inverter setLocation [$box xMax] [$box yMin]
    $inverter setPlacementStatus PLACED
    break
  }
}
write_db $::env(FAULTY_DB)

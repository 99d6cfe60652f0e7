# Soft blockages over the routing channels, once the flow's rows exist,
# since a blockage made before them would cut them like a hard one

global block dbu
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
set sram_w [[[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8] getWidth]
set core [$block getCoreArea]

# Routing channels
# Every wire between the slices and the channel band, the register file and
# the orderer passes the slice array in its channels, since the SRAMs block
# li1 to met4. The global placer keeps logic out of them and out of the
# channels under and between the log SRAMs, while buffers from repair may
# still go there. They cover the slice array from the west edge to the halo
# of its east column and from the log SRAMs to the halo of its north row.
set slice_x1 0
set slice_y1 0
set log_x0 [$core xMax]
set log_x1 0
set log_y0 [$core yMax]
set log_y1 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[string match gen_slice* [$inst getName]]} {
    set slice_x1 [expr {max($slice_x1, [$box xMax])}]
    set slice_y1 [expr {max($slice_y1, [$box yMax])}]
  } else {
    set log_x0 [expr {min($log_x0, [$box xMin])}]
    set log_x1 [expr {max($log_x1, [$box xMax])}]
    set log_y0 [expr {min($log_y0, [$box yMin])}]
    set log_y1 [expr {max($log_y1, [$box yMax])}]
  }
}
set channels [list \
  [list [$core xMin] [expr {$log_y1 + $halo}] [expr {$slice_x1 + $halo}] [expr {$slice_y1 + $halo}]] \
  [list [expr {$log_x0 - $halo}] [$core yMin] [expr {$log_x1 + $halo}] [expr {$log_y0 - $halo}]] \
  [list [expr {$log_x0 + $sram_w + $halo}] [expr {$log_y0 - $halo}] [expr {$log_x1 - $sram_w - $halo}] [expr {$log_y1 + $halo}]]]
foreach box $channels {
  [odb::dbBlockage_create $block {*}$box] setSoft
}
puts "Floorplan: soft blockages over the slice array channels, under and between the log SRAMs"

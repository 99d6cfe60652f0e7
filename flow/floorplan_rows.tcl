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
# still go there.
set slice_x1 0
set slice_y1 0
set log_x0 [$core xMax]
set log_x1 0
set log_y0 [$core yMax]
set log_y1 0
set column_x {}
set row_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[string match gen_slice* [$inst getName]]} {
    set slice_x1 [expr {max($slice_x1, [$box xMax])}]
    set slice_y1 [expr {max($slice_y1, [$box yMax])}]
    if {[$box xMin] ni $column_x} {
      lappend column_x [$box xMin]
    }
    if {[$box yMin] ni $row_y} {
      lappend row_y [$box yMin]
    }
  } else {
    set log_x0 [expr {min($log_x0, [$box xMin])}]
    set log_x1 [expr {max($log_x1, [$box xMax])}]
    set log_y0 [expr {min($log_y0, [$box yMin])}]
    set log_y1 [expr {max($log_y1, [$box yMax])}]
  }
}
set column_x [lsort -integer $column_x]
set row_y [lsort -integer $row_y]

# The channels above and under each slice SRAM hold that slice's prefetch
# and port 0 logic (flow/slice_regions.tcl), so only the vertical channels,
# the channel under the lowest row and the channels around the log SRAMs are
# blocked.
set port0_depth [expr {round($::env(SLICE_PORT0_DEPTH) * $dbu)}]
set array_y0 [expr {$log_y1 + $halo}]
set array_y1 [expr {$slice_y1 + $halo}]
set channels [list \
  [list [$core xMin] $array_y0 [expr {[lindex $column_x 0] - $halo}] $array_y1] \
  [list [$core xMin] $array_y0 [expr {$slice_x1 + $halo}] [expr {[lindex $row_y 0] - $halo - $port0_depth}]]]
foreach left [lrange $column_x 0 end-1] right [lrange $column_x 1 end] {
  lappend channels [list [expr {$left + $sram_w + $halo}] $array_y0 [expr {$right - $halo}] $array_y1]
}
lappend channels \
  [list [expr {$log_x0 - $halo}] [$core yMin] [expr {$log_x1 + $halo}] [expr {$log_y0 - $halo}]] \
  [list [expr {$log_x0 + $sram_w + $halo}] [expr {$log_y0 - $halo}] [expr {$log_x1 - $sram_w - $halo}] [expr {$log_y1 + $halo}]]
foreach box $channels {
  [odb::dbBlockage_create $block {*}$box] setSoft
}
puts "Floorplan: soft blockages over the vertical channels of the slice array, under it and around the log SRAMs"

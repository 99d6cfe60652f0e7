# Clock controllers and reset synchronizers beside their pins, once the rows
# are cut and the taps are in, so that the taps keep their places
#
# Each controller's own flops, gates and OR sit in one row beside its clock
# pin, ahead of every sink of the domain, and stay there. Left to the placer,
# the flops went to the test pins and put 2 mm of wire on the clock port.
# A reset synchronizer goes beside its reset pin for the same reason: in the
# test modes the pin bypasses the synchronizer and reaches every register
# through its mux within one cycle. The clk_evt one moves on to the middle
# of its registers once they are placed (flow/scan_stitch.tcl).

set block [ord::get_db_block]

# The cells go along the row at the pin, or that many rows further in, away
# from the nearer end of the edge
proc place_beside_pin {pin prefix {rows_in 0}} {
  global block
  set box [[$block findBTerm $pin] getBBox]
  set row [lindex [$block getRows] 0]
  set site_w [[$row getSite] getWidth]
  set row_h [[$row getSite] getHeight]
  set core [$block getCoreArea]
  if {[$box xMin] <= [$core xMin]} {
    set x [expr {[$core xMin] + 2 * $site_w}]
    set y [expr {[$core yMin] + ([$box yMin] - [$core yMin]) / $row_h * $row_h}]
    set step 1
  } else {
    set x [expr {[$core xMin] + ([$box xMin] - [$core xMin]) / $site_w * $site_w}]
    set y [expr {[$core yMin] + $rows_in * $row_h}]
    set step [expr {[$box xMin] < ([$core xMin] + [$core xMax]) / 2 ? 1 : -1}]
    set x [expr {$x - $step * 4 * $site_w}]
  }
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      set orient [$row getOrient]
    }
  }

  # Taps in that row, as {left right}
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [[$inst getBBox] yMin] == $y} {
      lappend taps [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }

  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match $prefix* $name] || ![regexp {__(s?dlclkp|or2|mux2|s?e?df\w+)_} [[$inst getMaster] getName]]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    if {$step < 0} {
      set x [expr {$x - $width - 2 * $site_w}]
    }
    set moved 1
    while {$moved} {
      set moved 0
      foreach tap $taps {
        lassign $tap left right
        if {$x < $right + $site_w && $x + $width > $left - $site_w} {
          set x [expr {$step > 0 ? $right + $site_w : $left - $site_w - $width}]
          set moved 1
        }
      }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$step > 0} {
      set x [expr {$x + $width + 2 * $site_w}]
    }
  }
}
place_beside_pin clk_rx u_clkctl_rx.
place_beside_pin clk_evt u_clkctl_evt.
place_beside_pin clk_ring u_clkmux_ring.
place_beside_pin rx_rst_n u_rstsync_rx. 2
place_beside_pin evt_rst_n u_rstsync_evt. 2
place_beside_pin ring_rst_n u_rstsync_ring. 4

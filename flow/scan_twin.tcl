# Scan twin of a flop, for the floorplan and the scan swap

# Returns the scan master for a flop that gets scan, or an empty string.
# The clock controllers' own flops run on the fast clock and stay plain.
proc scan_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $name -> kind]} {
    return ""
  }
  if {[regexp {^u_clkctl_(rx|evt)[./]} [$inst getName]]} {
    return ""
  }
  set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$kind]
  if {$twin eq "NULL"} {
    error "flop [$inst getName] ($name) has no scan twin"
  }
  return $twin
}

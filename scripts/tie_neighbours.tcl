# Tie cells of the final layout against their neighbours (npc.2)
read_db $::env(FINAL_DB)
source [file join [file dirname [info script]] .. flow tie_check.tcl]
if {[catch {tie_neighbour_check} message]} {
  puts "FAIL  $message"
  exit 1
}
puts "PASS  tie cells clear of every neighbour but diodes, fillers and taps"

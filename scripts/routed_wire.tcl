# Routed signal wire of the final layout against the plan's figure

read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Flow settings, from the lines "export NAME = value" of config.mk
set settings [open $::env(SETTINGS)]
while {[gets $settings line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*=\s*(\S+)\s*$} $line -> name value]} {
    set setting($name) $value
  }
}
close $settings
set limit $setting(ROUTED_WIRE_LIMIT)

# Every net with two pins or more must carry wire
set length 0
set nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$pins > 1} {
      lappend unrouted [$net getName]
    }
    continue
  }
  incr length [$wire getLength]
  incr nets
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] nets without wire, first [lrange $unrouted 0 4]"
}
if {$nets == 0} {
  error "no routed nets in $::env(FINAL_DB)"
}

set metres [expr {double($length) / $dbu / 1e6}]
set verdict [expr {$metres < $limit ? "PASS" : "MISS"}]
puts [format "%s routed wire: %.3f m on %d nets (limit under %s m)" $verdict $metres $nets $limit]
exit [expr {$verdict ne "PASS"}]

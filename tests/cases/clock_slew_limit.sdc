# Functional constraints with a clock-path slew limit of 50 ps, which no
# clock tree of this size meets; scripts/clock_slew.tcl must report a miss
source [file join [file dirname [info script]] .. .. constraints func.sdc]
set_max_transition -clock_path 0.05 [all_clocks]

# After detailed placement: the densest bins spread, then the grid check

source [file join [file dirname [info script]] density_cap.tcl]
spread_dense_bins $::env(PLACE_BIN_LIMIT)
source [file join [file dirname [info script]] pdn_check.tcl]

# Liberty view of the final layout in one mode at one corner, in a session of its own

set corner $::env(CORNER)
set mode [file rootname [file tail $::env(MODE_SDC)]]
read_liberty $::env(LIB_[string toupper $corner])
read_liberty $::env(SRAM_LIB)
read_db $::env(FINAL_DB)
read_spef $::env(SPEF)

# The mode's constraints without their port drivers and loads, since the
# view's arcs would otherwise carry the driver's delay into every path
rename set_driving_cell sdc_set_driving_cell
rename set_load sdc_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
set ::clock_tree_built 1
source $::env(MODE_SDC)

# Ports that the chip times in this mode although the mode holds them constant
foreach port [expr {[info exists ::env(FREE_PORTS)] ? $::env(FREE_PORTS) : {}}] {
  unset_case_analysis [get_ports $port]
}

write_timing_model -library_name balaton_evr_${mode}_$corner -cell_name balaton_evr $::env(LIBERTY)

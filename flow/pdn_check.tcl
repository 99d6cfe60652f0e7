# Every supply shape and pin joined to the grid, once all cells sit in rows
check_power_grid -net VDD
check_power_grid -net VSS

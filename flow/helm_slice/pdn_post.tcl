# Grid check, then the pins, which keep clear of the grid's shapes

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

source [file join [file dirname [info script]] pins.tcl]

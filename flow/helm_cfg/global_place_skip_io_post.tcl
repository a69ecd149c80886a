# Scan stitch, then the bus repeaters, legalized and fixed in their channels
# so that the timing-driven placement that follows places the logic around them

source [file join [file dirname [info script]] .. common scan_stitch.tcl]
source [file join [file dirname [info script]] repeaters.tcl]

detailed_placement
foreach repeater $repeaters {
  [[ord::get_db_block] findInst [get_full_name $repeater]] setPlacementStatus FIRM
}

# Regions in the south strip under the SRAMs, which is the only way west past
# the SRAM columns on M2 and M4. The flops that take the issue and fill buses
# and the reset, with the fill clock gate, stand in its east end, so that the
# fill bus fans out west through the strip and up the channels rather than
# along the north edge, and their port budget cannot pull them away west. The
# load/store pass-through takes the rest of the strip, so that ldst_in runs
# straight south over the SRAMs on M5.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set capture_width [expr { round(20.0 * $dbu) }]

set sram_bottom [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set sram_bottom [expr { min($sram_bottom, [[$inst getBBox] yMin]) }]
  }
}
set strip_top [expr { $sram_bottom - round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
set capture_west [expr { [$core xMax] - $capture_width }]

proc region_group { block name box } {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  return [odb::dbGroup_create $region $name]
}

# Capture region
set group [region_group $block capture [list $capture_west [$core yMin] [$core xMax] $strip_top]]
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^(issue_\w+_q|fill_\w+_q|rst_n_q)(\[|\$)} $name] || [string match u_fill_gate.* $name] } {
    $group addInst $inst
    incr count
  }
}
if { $count < 290 } {
  utl::error FLW 585 "Only $count capture cells found for the capture region."
}
utl::info FLW 586 "Capture region: $count cells in the east [expr { $capture_width / $dbu }] um of the strip."

# Pass-through region
set group [region_group $block strip [list [$core xMin] [$core yMin] $capture_west $strip_top]]
set count 0
foreach inst [$block getInsts] {
  if { [regexp {^ldst_(stage|out)(\\?\[|\$)} [$inst getName]] } {
    $group addInst $inst
    incr count
  }
}
if { $count != 512 } {
  utl::error FLW 587 "Found $count pass-through flops, not 512."
}
utl::info FLW 588 "Strip region: $count pass-through flops."

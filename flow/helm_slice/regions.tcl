# Regions beside the SRAM columns, whose only ways west on M2 and M4 are the
# north margin and the south strip. The fill capture, with the fill clock gate,
# stands in the north-east corner by its pins, so that the fill bus runs west
# through the north margin and drops into each channel. The issue capture and
# the reset stand in the east end of the strip, and their port budget cannot
# pull them away west. The load/store pass-through takes the rest of the strip,
# so that ldst_in runs straight south over the SRAMs on M5.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set capture_width [expr { round(20.0 * $dbu) }]

set sram_bottom [$core yMax]
set sram_top [$core yMin]
set banks_top {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set sram_bottom [expr { min($sram_bottom, [$box yMin]) }]
    set sram_top [expr { max($sram_top, [$box yMax]) }]
    if { [regexp {bank\D{0,3}1\D} [$inst getName]] } {
      lappend banks_top $box
    }
  }
}
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set strip_top [expr { $sram_bottom - round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
set capture_west [expr { [$core xMax] - $capture_width }]

# No cells in the north margin over the columns, which is left to the fill
# bus. The blockages are soft, since the taps of these rows stand under them.
foreach box $banks_top {
  set blockage [odb::dbBlockage_create $block [expr { [$box xMin] - $halo_x }] [$box yMax] \
    [expr { [$box xMax] + $halo_x }] [$core yMax]]
  $blockage setSoft
}

proc region_group { block name box } {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  return [odb::dbGroup_create $region $name]
}

# Issue capture region
set group [region_group $block capture [list $capture_west [$core yMin] [$core xMax] $strip_top]]
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^(issue_\w+_q|rst_n_q)(\[|\$)} $name] } {
    $group addInst $inst
    incr count
  }
}
if { $count < 29 } {
  utl::error FLW 585 "Only $count capture cells found for the capture region."
}
utl::info FLW 586 "Capture region: $count cells in the east [expr { $capture_width / $dbu }] um of the strip."

# Fill capture region, from the middle of bank 1 to the north edge
set fill_south [expr { $sram_top - [[lindex $banks_top 0] dy] / 2 }]
set group [region_group $block fill [list $capture_west $fill_south [$core xMax] [$core yMax]]]
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^fill_\w+_q(\[|\$)} $name] || [string match u_fill_gate.* $name] } {
    $group addInst $inst
    incr count
  }
}
if { $count < 268 } {
  utl::error FLW 592 "Only $count fill capture cells found for the fill region."
}
utl::info FLW 593 "Fill region: $count cells in the north-east corner."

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

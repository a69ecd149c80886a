# SRAM columns: part j in column j, bank 1 under the north margin, bank 0 below
# it past the bank gap, both as the outline derivation set them

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr { double([$core xMin]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]
set column_pitch [expr { double([$core dx]) / $dbu / 4 }]

set file [open $::env(REPORTS_DIR)/outline.rpt]
set outline [read $file]
close $file
if { ![regexp {north margin\s+([0-9.]+) um} $outline -> north] ||
     ![regexp {bank gap\s+([0-9.]+) um} $outline -> bank_gap] } {
  utl::error FLW 512 "The outline report gives no north margin or bank gap."
}

set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  if { ![regexp {bank\D{0,3}([0-9]+).*part\D{0,3}([0-9]+)} [$inst getName] -> bank part] } {
    utl::error FLW 510 "SRAM [$inst getName] has no bank and part in its name."
  }
  set height [expr { double([$master getHeight]) / $dbu }]
  set x [expr { $core_x + $part * $column_pitch }]
  set y [expr { $core_top - $north - (2 - $bank) * $height - ($bank == 0 ? $bank_gap : 0) }]

  # Mirrored, so that the pins face the channel to the east
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
  incr placed
}

if { $placed != 8 } {
  utl::error FLW 511 "Expected 8 SRAMs, found $placed."
}

source [file join [file dirname [info script]] regions.tcl]

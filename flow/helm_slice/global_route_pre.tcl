# Global routing reserve. The stock reserve of 25% on every layer is more than
# the north margin and the south strip can spare, so M2, M4 and M5 keep 15%.
# M3 keeps 10%, since bank 1's read data runs down it beside bank 0's pin wall
# to the read registers at the foot of each channel, and overfilled one gcell
# there by a track at 15%.

set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4-M5 0.15

# Over each column the bank gap is left to the pins beside it, and the gcells
# cut by the top edge of bank 1 take no wire along M2 and M4. Given a track or
# two, global routing used these as a way west and overfilled them. The
# regions reach 0.6 um into the SRAMs, so that they cover every gcell that an
# SRAM edge cuts.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set columns [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  regexp {bank\D{0,3}([0-9]+).*part\D{0,3}([0-9]+)} [$inst getName] -> bank part
  dict set columns $part $bank [$inst getBBox]
}
dict for {part banks} $columns {
  set low [dict get $banks 0]
  set high [dict get $banks 1]
  set x0 [expr { double([$high xMin]) / $dbu }]
  set x1 [expr { double([$high xMax]) / $dbu }]
  set top [expr { double([$high yMax]) / $dbu }]
  set gap_low [expr { double([$low yMax]) / $dbu - 0.6 }]
  set gap_high [expr { double([$high yMin]) / $dbu + 0.6 }]
  foreach region [list [list $x0 $gap_low $x1 $gap_high] [list $x0 [expr { $top - 0.6 }] $x1 $top]] {
    foreach layer {M2 M4} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
  }
}

# The layout tool's hold repair settings for the step's repair, where the make
# include names them
if { [info exists ::env(LAYOUT_HOLD_TCL)] } {
  source $::env(LAYOUT_HOLD_TCL)
}

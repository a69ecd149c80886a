# Global routing reserve and the north edge. The stock reserve of 25% on every
# layer is more than the south strip can spare, so M2 to M5 keep 15%. Above
# the SRAM columns the die's north margin takes no horizontal route, so that
# ldst_in runs down on M5 and turns in the strip, and no other net squeezes
# along the edge between the channels.

set_global_routing_layer_adjustment M2-M5 0.15

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { ![[$inst getMaster] isBlock] || [$box yMax] < [$core yMax] } {
    continue
  }
  set region [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMax]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$die yMax]) / $dbu }]]
  foreach layer {M2 M4} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}

# Global routing reserve. The stock 25% overfilled M6 at the mouths of the
# channels, where every bus drops to its repeaters, though tracks were free.

set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10

# M6 over the slices keeps 60% in reserve, so that the buses spread out. Packed
# on neighbouring tracks in the north margin, each 273 um hop of the fill bus
# between two channels' repeaters had about 72 fF against 31 fF for a lone net
# on the same route, and sign-off read up to 573 ps of slew at the next
# repeater (limit 320) and -162 ps of setup into slice 0. At 75% the detours
# cost more than the spacing gained. Wider wires are no way out: M6 allows
# 0.032 or 0.16 um, and 0.16 um buses did not finish detailed routing.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "helm_slice" } {
    continue
  }
  set box [$inst getBBox]
  set area [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr { double($edge) / $dbu } }]
  set_global_routing_region_adjustment $area -layer M6 -adjustment 0.60
}

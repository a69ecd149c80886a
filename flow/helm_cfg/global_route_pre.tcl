# Global routing reserve. The stock 25% overfilled M6 at the mouths of the
# channels, where every bus drops to its repeaters, though tracks were free.

set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10

# M6 over the slices keeps 30% in reserve. The bus repeaters stand at heights
# of their own, so each hop can run straight across a slice, and the 60% that
# spread the packed bus before is no longer needed. Wider wires are no way
# out: M6 allows 0.032 or 0.16 um, and 0.16 um buses did not finish detailed
# routing.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "helm_slice" } {
    continue
  }
  set box [$inst getBBox]
  set area [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr { double($edge) / $dbu } }]
  set_global_routing_region_adjustment $area -layer M6 -adjustment 0.30
}

# The layout tool's hold repair settings for the step's repair, where the make
# include names them
if { [info exists ::env(LAYOUT_HOLD_TCL)] } {
  source $::env(LAYOUT_HOLD_TCL)
}

# As after the tree, the repairs rebuild no logic, so every port keeps its buffer
set ::env(SKIP_PIN_SWAP) 1

# The load/store port buffers join the south strip straight under their pins,
# then the slow-corner slack after global placement. Left to the placer, the
# ldst_in buffers stand at the top of the channels, where the pins reach them
# along the north edge, and ldst_out buffers stand beside the read pins of
# bank 0, where their wires crossed the pin wall and broke its spacing. Buffers
# and port nets are dont_touch, or repair puts new buffers there again.

set block [ord::get_db_block]
set strip_group [$block findGroup strip]
set strip_top [[lindex [[$strip_group getRegion] getBoundaries] 0] yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set strip_bottom [[$block getCoreArea] yMin]

set moved 0
foreach bterm [$block getBTerms] {
  if { ![string match ldst_* [$bterm getName]] } {
    continue
  }
  set input [string match ldst_in* [$bterm getName]]
  set pin_box [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set port_side [expr { $input ? [$iterm isInputSignal] : [$iterm isOutputSignal] }]
    if { !$port_side || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      continue
    }
    $strip_group addInst $inst
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[$bterm getNet] getName]]
    set y [expr { $input ? $strip_top - 2 * $row_height : $strip_bottom + $row_height }]
    $inst setLocation [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] $y
    incr moved
  }
}
utl::info FLW 589 "$moved load/store port buffers moved into the south strip."

source [file join [file dirname [info script]] .. common spare_cells.tcl]

source [file join [file dirname [info script]] .. common slack.tcl]
report_slow_slack global_place

# The ldst_in port buffers join the south strip straight under their pins,
# then the slow-corner slack after global placement. Left to the placer they
# stand at the top of the channels, and the pins reach them along the north
# edge, where there is no room for 256 wires. Buffers and port nets are
# dont_touch, or repair puts new buffers up there again.

set block [ord::get_db_block]
set strip_group [$block findGroup strip]
set strip_top [[lindex [[$strip_group getRegion] getBoundaries] 0] yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set moved 0
foreach bterm [$block getBTerms] {
  if { ![string match ldst_in* [$bterm getName]] } {
    continue
  }
  set pin_box [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      continue
    }
    $strip_group addInst $inst
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[$bterm getNet] getName]]
    $inst setLocation [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] [expr { $strip_top - 2 * $row_height }]
    incr moved
  }
}
utl::info FLW 589 "$moved ldst_in port buffers moved into the south strip."

source [file join [file dirname [info script]] .. common slack.tcl]
report_slow_slack global_place

# Slack, Vt counts and threshold swaps shared by the B0 rounds

proc report_round { out stage } {
  foreach scene {slow fast} {
    set handle [sta::find_scene $scene]
    puts $out [format "%-6s %-5s setup_wns %7.1f ps  setup_tns %8.1f ps  hold_wns %7.1f ps  hold_tns %8.1f ps" \
      $stage $scene \
      [expr { [sta::worst_slack_scene $handle max] / 1e-12 }] [expr { [sta::total_negative_slack_scene_cmd $handle max] / 1e-12 }] \
      [expr { [sta::worst_slack_scene $handle min] / 1e-12 }] [expr { [sta::total_negative_slack_scene_cmd $handle min] / 1e-12 }]]
  }

  # Macros, taps, fillers and decaps carry no logic and are not counted
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    if { [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] } {
      dict incr counts $vt
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts $out [format "%-6s cells %d: RVT %d, LVT %d, SLVT %d, SLVT share %.2f %%" $stage $total \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr { 100.0 * [dict get $counts SL] / $total }]]
}

proc worst_hold {} {
  return [expr { min([sta::worst_slack_scene [sta::find_scene slow] min], \
    [sta::worst_slack_scene [sta::find_scene fast] min]) / 1e-12 }]
}

# The next faster Vt of a cell on a path, chosen by the setup it gains at the
# path's end. Flops and clock gates keep their Vt, so the clock tree and its
# sinks stay as they are. A swap that takes hold under the margin is refused.
# Slack and margins are in ps.
proc faster_swap { pin_names end_pin hold_margin } {
  set hold_floor [expr { min($hold_margin, [worst_hold]) }]
  set base [get_property $end_pin slack_max]
  set best {}
  set best_gain 0.0
  set tried {}
  foreach pin_name $pin_names {
    set pin [get_pins -quiet $pin_name]
    if { $pin eq {} } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst_name [get_full_name $cell]
    if { $inst_name in $tried } {
      continue
    }
    lappend tried $inst_name
    set old_master [get_property $cell ref_name]
    if { [regexp {^(SDF|DFF|ICG|DHL|DLL)} $old_master] } {
      continue
    }
    if { ![regsub {_ASAP7_75t_L$} $old_master _ASAP7_75t_SL new_master]
         && ![regsub {_ASAP7_75t_R$} $old_master _ASAP7_75t_L new_master] } {
      continue
    }
    if { [get_lib_cells -quiet */$new_master] eq {} } {
      continue
    }
    replace_cell $cell $new_master
    set gain [expr { [get_property $end_pin slack_max] - $base }]
    set hold [worst_hold]
    replace_cell $cell $old_master
    if { $hold >= $hold_floor && $gain > $best_gain } {
      set best [list $inst_name $old_master $new_master $gain]
      set best_gain $gain
    }
  }
  return $best
}

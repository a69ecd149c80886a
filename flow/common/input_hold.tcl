# One delay cell per input bit, sized to its hold need, ahead of the repair.
# An input port's budget counts from the mean clock arrival with the whole
# insertion delay derated on both sides, so a register that a port feeds
# through its port buffer alone misses hold by some 20 to 40 ps at the fast
# corner. The repair covered that with chains of small cells, two or three a
# bit on fill_data; here each bit gets one cell of the kit's delay cells (HB1
# to HB4), the smallest that brings its registers to the routed hold margin
# without taking setup under zero. What one cell cannot cover is left to the
# repair.

set input_hold_target [expr { [info exists ::env(ROUTED_HOLD_MARGIN)] ? $::env(ROUTED_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN) }]
set input_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set input_hold_block [ord::get_db_block]

proc input_hold_worst { pins kind } {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $kind]
    if { $slack ne {} && $slack ne "INF" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Register and macro data pins that a port buffer drives and that miss the target
set bits {}
foreach port [all_inputs -no_clocks] {
  set net [[$input_hold_block findBTerm [get_full_name $port]] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set loads {}
  foreach term [$net getITerms] {
    if { [$term isInputSignal] } {
      lappend loads $term
    }
  }
  if { [llength $loads] != 1 || ![string match input* [[[lindex $loads 0] getInst] getName]] } {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  set out_net [[$buffer findITerm Y] getNet]
  set short {}
  foreach term [$out_net getITerms] {
    if { ![$term isInputSignal] } {
      continue
    }
    set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    if { $pin eq {} || [get_property $pin is_register_clock] } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if { ![get_property [get_lib_cells -of_objects $cell] is_sequential] && ![get_property $cell is_macro] } {
      continue
    }
    if { [input_hold_worst $pin slack_min] < $input_hold_target } {
      lappend short $pin
    }
  }
  if { [llength $short] > 0 } {
    lappend bits [list [get_full_name $port] $short]
  }
}

# A delay cell beside the first of each bit's registers
set added {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach bit $bits {
  lassign $bit port pins
  set anchor [[$input_hold_block findInst [get_full_name [get_cells -of_objects [lindex $pins 0]]]] getLocation]
  set location [list [expr { double([lindex $anchor 0]) / $dbu }] [expr { double([lindex $anchor 1]) / $dbu }]]
  set cell [insert_buffer -buffer_cell [lindex $input_hold_cells 0] -load_pins $pins -location $location \
    -buffer_name input_hold -net_name input_hold_net]
  lappend added [list $cell $pins]
}
estimate_parasitics -placement

# Sized up one step at a time while hold is short and setup stays at or above zero
set sizes [dict create]
set short_after 0
foreach entry $added {
  lassign $entry cell pins
  set chosen [lindex $input_hold_cells 0]
  foreach master [lrange $input_hold_cells 1 end] {
    if { [input_hold_worst $pins slack_min] >= $input_hold_target } {
      break
    }
    replace_cell $cell $master
    if { [input_hold_worst $pins slack_max] < 0 } {
      replace_cell $cell $chosen
      break
    }
    set chosen $master
  }
  dict incr sizes $chosen
  if { [input_hold_worst $pins slack_min] < $input_hold_target } {
    incr short_after
  }
}
utl::info FLW 620 [format "%d input bits under %.1f ps of hold took one delay cell each (%s); %d remain short for the repair." \
  [llength $added] $input_hold_target [join [lmap {master count} $sizes { format "%s %d" $master $count }] ", "] $short_after]
detailed_placement
estimate_parasitics -placement

# One delay cell per input bit, sized to its hold need, ahead of the repair.
# An input port's budget counts from the mean clock arrival with the whole
# insertion delay derated on both sides, so a register that a port feeds
# through its port buffer alone misses hold by some 20 to 40 ps at the fast
# corner. The repair covered that with chains of small cells, two or three a
# bit on fill_data; here each bit gets one cell of the kit's delay cells (HB1
# to HB4), the smallest that brings its registers to the routed hold margin
# without taking setup under zero. What one cell cannot cover is left to the
# repair. On the routed wires the same cells are sized up again before the
# routed repair, which would otherwise add a second cell to many bits: the
# ldst_stage registers read 10 to 16 ps less hold there than on the placement.

set ::input_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc input_hold_target {} {
  return [expr { [info exists ::env(ROUTED_HOLD_MARGIN)] ? $::env(ROUTED_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN) }]
}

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

# Up one size at a time while hold is short and setup stays at or above zero
proc input_hold_size { cell pins } {
  set target [input_hold_target]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  set chosen $master
  foreach next [lrange $::input_hold_cells [expr { [lsearch $::input_hold_cells $master] + 1 }] end] {
    if { [input_hold_worst $pins slack_min] >= $target } {
      break
    }
    replace_cell $cell $next
    if { [input_hold_worst $pins slack_max] < 0 } {
      replace_cell $cell $chosen
      break
    }
    set chosen $next
  }
  return $chosen
}

# Register data pins that a port buffer drives and that miss the target
proc input_hold_bits {} {
  set block [ord::get_db_block]
  set target [input_hold_target]
  set bits {}
  foreach port [all_inputs -no_clocks] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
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
    set out_net [[[lindex $loads 0] getInst] findITerm Y]
    set short {}
    foreach term [[$out_net getNet] getITerms] {
      if { ![$term isInputSignal] } {
        continue
      }
      set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      if { $pin eq {} || [get_property $pin is_register_clock] } {
        continue
      }
      # Registers only: a block's pin (the top's ldst_in at a slice) is left to the repair
      set cell [get_cells -of_objects $pin]
      if { [get_property $cell is_macro] || ![get_property [get_lib_cells -of_objects $cell] is_sequential] } {
        continue
      }
      if { [input_hold_worst $pin slack_min] < $target } {
        lappend short $pin
      }
    }
    if { [llength $short] > 0 } {
      lappend bits [list [get_full_name $port] $short]
    }
  }
  return $bits
}

proc input_hold_report { stage count sizes } {
  set short 0
  foreach entry $sizes {
    lassign $entry cell pins
    if { [input_hold_worst $pins slack_min] < [input_hold_target] } {
      incr short
    }
  }
  set counts [dict create]
  foreach entry $sizes {
    dict incr counts [get_property [get_lib_cells -of_objects [lindex $entry 0]] name]
  }
  utl::info FLW 620 [format "%s: %d input delay cells for a hold margin of %.1f ps (%s); %d bits remain short for the repair." \
    $stage $count [input_hold_target] [join [lmap {master number} $counts { format "%s %d" $master $number }] ", "] $short]
}

# A delay cell beside the first of each short bit's registers: after the tree,
# and on routed wires for the bits that the placement's estimate left out
proc input_hold_insert { stage } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set block [ord::get_db_block]
  set added {}
  foreach bit [input_hold_bits] {
    lassign $bit port pins
    set anchor [[$block findInst [get_full_name [get_cells -of_objects [lindex $pins 0]]]] getLocation]
    set location [list [expr { double([lindex $anchor 0]) / $dbu }] [expr { double([lindex $anchor 1]) / $dbu }]]
    set cell [insert_buffer -buffer_cell [lindex $::input_hold_cells 0] -load_pins $pins -location $location \
      -buffer_name input_hold -net_name input_hold_net]
    lappend added [list $cell $pins]
  }
  if { $stage eq "tree" } {
    estimate_parasitics -placement
  }
  # Setup repair would take some of them out again as buffers it may remove
  foreach entry $added {
    input_hold_size {*}$entry
    set_dont_touch [lindex $entry 0]
  }
  input_hold_report $stage [llength $added] $added
}

# On routed wires: the cells that are still delay cells, sized up where their bit is short
proc input_hold_resize {} {
  set cells {}
  foreach cell [get_cells -quiet input_hold*] {
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if { [lsearch $::input_hold_cells $master] < 0 } {
      continue
    }
    set pins {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]] {
      if { [get_property $pin direction] eq "input" } {
        lappend pins $pin
      }
    }
    unset_dont_touch $cell
    input_hold_size $cell $pins
    set_dont_touch $cell
    lappend cells [list $cell $pins]
  }
  input_hold_report routed [llength $cells] $cells
}

# Free again once the routed repair is done, so that later rounds may swap them
proc input_hold_release {} {
  foreach cell [get_cells -quiet input_hold*] {
    unset_dont_touch $cell
  }
}

# Hold cells taken back on the routed wires where their ends meet the routed
# hold margin without them.
#
# The repairs at the clock tree and at global routing pad the ends that read
# under their margin on estimated wires. Once routed, some of those ends read
# far more hold: in release 1.2's first top (run P16) four cfg_word and
# ldst_out ends that global routing had padded showed +9.3 to +21.9 ps on the
# routed wires without their cells, and 69 of the top's 1,376 hold cells sat
# on paths with 13 ps or more to spare without them. This step, run on the
# extracted wires ahead of the routed repair, tries each such cell once, in
# the order of the hold its paths would keep:
#
#  - a buffer that the hold repair inserted (hold<N>) is removed where the
#    worst hold slack through it, less its own delay at the fast corner,
#    still reaches the margin plus a guard. Removed, the joined net has no
#    routed wire until it is routed again, so that estimate is checked only by
#    the routed repair that follows and by the level's final timing;
#  - a port buffer or repair buffer that the hold repair resized to a delay
#    cell (HB1 to HB4) is resized back to the plain buffer and kept so only
#    where the worst hold slack through it, timed on the same wires, reaches
#    the margin plus the guard and setup through it stays at or above zero;
#    otherwise the delay cell is put back.
#
# The input delay cells (input_hold*) have their own sizing and are left out.
# The routed hold repair then runs as before, so an end that this step takes
# under the margin is padded again; the count of such ends is in the log.

set ::hold_recover_buffer BUFx2_ASAP7_75t_R

# Slack at a pin; a pin that no path reaches reads as a miss
proc hold_recover_worst { pin kind } {
  set slack [get_property $pin $kind]
  if { $slack eq {} || $slack eq "INF" } {
    return -1e30
  }
  return $slack
}

proc hold_recover_pins { name } {
  set cell [get_cells $name]
  set in [get_pins -of_objects $cell -filter "direction==input"]
  set out [get_pins -of_objects $cell -filter "direction==output"]
  if { [llength $in] != 1 || [llength $out] != 1 } {
    error "hold_recover: $name is not a one-input, one-output cell"
  }
  return [list $in $out]
}

# Delay of the cell at the fast corner, the larger of rise and fall
proc hold_recover_delay { in out } {
  set delay 0
  foreach edge {rise fall} {
    set a [get_property $in arrival_min_$edge]
    set y [get_property $out arrival_min_$edge]
    if { $a eq {} || $y eq {} || $a eq "INF" || $y eq "INF" } {
      return {}
    }
    set delay [expr { max($delay, $y - $a) }]
  }
  return $delay
}

proc hold_recover { margin guard } {
  set target [expr { $margin + $guard }]
  set block [ord::get_db_block]

  # Candidates with the hold their paths would keep, as first read
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [string match input_hold* $name] || [$inst isDoNotTouch] } {
      continue
    }
    if { [regexp {(^|/)hold[0-9]+$} $name] } {
      set kind remove
    } elseif { [string match HB*xp67_ASAP7_75t_* $master] } {
      set kind resize
    } else {
      continue
    }
    lassign [hold_recover_pins $name] in out
    set slack [get_property $out slack_min]
    set delay [hold_recover_delay $in $out]
    if { $slack eq {} || $slack eq "INF" || $delay eq {} } {
      continue
    }
    # A removal keeps the slack less the cell's delay; a resize keeps at most
    # the slack, and is timed when tried
    lappend candidates [list $name $kind [expr { $kind eq "remove" ? $slack - $delay : $slack }]]
  }
  set candidates [lsort -real -decreasing -index 2 $candidates]

  set removed 0
  set resized 0
  set kept 0
  foreach candidate $candidates {
    lassign $candidate name kind first
    if { $first < $target } {
      incr kept
      continue
    }
    # Read again: earlier changes on the same paths count
    lassign [hold_recover_pins $name] in out
    set slack [get_property $out slack_min]
    set delay [hold_recover_delay $in $out]
    if { $kind eq "remove" } {
      if { $delay ne {} && $slack - $delay >= $target } {
        remove_buffers [get_cells $name]
        incr removed
        utl::info FLW 630 [format "hold cell %s removed: %.1f ps with it, %.1f ps estimated without." $name $slack [expr { $slack - $delay }]]
      } else {
        incr kept
      }
      continue
    }
    # The output pin's slack is the worst of every path through the cell,
    # output ports included
    set master [get_property [get_lib_cells -of_objects [get_cells $name]] name]
    replace_cell [get_cells $name] $::hold_recover_buffer
    set hold [hold_recover_worst $out slack_min]
    set setup [hold_recover_worst $out slack_max]
    if { $hold >= $target && $setup >= 0 } {
      incr resized
      utl::info FLW 631 [format "delay cell %s (%s) back to %s: %.1f ps with it, %.1f ps without." $name $master $::hold_recover_buffer $slack $hold]
    } else {
      replace_cell [get_cells $name] $master
      incr kept
    }
  }
  utl::info FLW 632 "Hold cells taken back on the routed wires: $removed removed, $resized resized to $::hold_recover_buffer, $kept kept (margin $margin ps, guard $guard ps)."
  return [expr { $removed + $resized }]
}

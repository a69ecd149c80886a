# Hold cells on the paths into the given output ports, each timed with and
# without it on the routed top's extracted wires at the fast corner. A hold
# buffer is timed without it as its paths' worst hold slack less its own
# delay; a port buffer that the repair resized to a delay cell is put back to
# the plain buffer and timed. A cell whose end meets the margin without it is
# one the layout did not need, and fails the check.

define_corners slow fast
foreach lib $::env(CHECK_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CHECK_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set margin $::env(CHECK_MARGIN)
set plain_buffer BUFx2_ASAP7_75t_R
set block [ord::get_db_block]

proc fail { message } {
  puts "FAIL hold_need: $message"
  exit 1
}

proc is_buffer { master } {
  return [expr { [string match BUF* $master] || [string match HB*xp67_* $master] }]
}

proc is_hold_cell { name master } {
  if { [string match input_hold* $name] } {
    return 1
  }
  return [expr { [regexp {(^|/)hold[0-9]+$} $name] || [string match HB*xp67_* $master] }]
}

# The buffers that drive a port, walked back from the port to the first cell
# that is not a buffer
proc port_chain { bterm } {
  set chain {}
  set net [$bterm getNet]
  while { $net ne "NULL" } {
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq {} } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![is_buffer $master] } {
      break
    }
    lappend chain $inst
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return $chain
}

proc fast_delay { in out } {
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

set ports 0
set cells {}
foreach pattern $::env(CHECK_PORTS) {
  set found [get_ports -quiet $pattern]
  if { [llength $found] == 0 } {
    fail "no port matches $pattern"
  }
  foreach port $found {
    if { [get_property $port direction] ne "output" } {
      continue
    }
    incr ports
    set bterm [$block findBTerm [get_full_name $port]]
    if { $bterm eq "NULL" } {
      fail "no terminal for port [get_full_name $port]"
    }
    foreach inst [port_chain $bterm] {
      set name [$inst getName]
      if { [is_hold_cell $name [[$inst getMaster] getName]] } {
        lappend cells [list $name [get_full_name $port]]
      }
    }
  }
}
if { $ports == 0 } {
  fail "no output port among $::env(CHECK_PORTS)"
}

set needless 0
foreach entry $cells {
  lassign $entry name port
  set cell [get_cells $name]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  set in [get_pins -of_objects $cell -filter "direction==input"]
  set out [get_pins -of_objects $cell -filter "direction==output"]
  set with [get_property $out slack_min]
  if { $with eq {} || $with eq "INF" } {
    fail "$name: no hold path through it"
  }
  if { [regexp {(^|/)(input|output)[0-9]+$} $name] } {
    replace_cell $cell $plain_buffer
    set without [get_property $out slack_min]
    replace_cell $cell $master
    set how "as $plain_buffer"
  } else {
    set delay [fast_delay $in $out]
    if { $delay eq {} } {
      fail "$name: no fast-corner arrival at its pins"
    }
    set without [expr { $with - $delay }]
    set how "taken out"
  }
  set verdict [expr { $without < $margin ? "needed" : "not needed" }]
  if { $without >= $margin } {
    incr needless
  }
  puts [format "hold_need %-14s %-22s %-16s hold %+.1f ps with it, %+.1f ps %s: %s" \
    $name $master $port $with $without $how $verdict]
}
puts [format "hold_need: %d hold cells on the paths to %d output ports (%s), %d of them not needed at a %s ps margin" \
  [llength $cells] $ports $::env(CHECK_PORTS) $needless $margin]
if { $needless > 0 } {
  fail "$needless hold cells on these paths meet the margin without them"
}

# Reset pipeline: each synchronizer output reaches exactly one ordinary flop,
# and every flop behind that one is fed by it alone, so that only a flop timed
# to the clock fans the reset out. Runs in the layout tool on the synthesized
# netlists of every level, linked as one hierarchy.

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

set report [open $::env(CHECK_REPORT) w]
set failed 0

proc say { line } {
  global report
  puts $line
  puts $report $line
}

proc names { objects } {
  set result {}
  foreach object $objects {
    lappend result [get_full_name $object]
  }
  return [lsort $result]
}

# Register data pins that an output reaches, and their instances
proc data_ends { pins } {
  set result {}
  foreach end [get_fanout -from $pins -endpoints_only -flat] {
    set direction [get_property $end direction]
    if { $direction ne "input" } {
      continue
    }
    if { [get_property $end is_clock] } {
      continue
    }
    lappend result $end
  }
  return $result
}

proc cells_of { pins } {
  set result {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if { [lsearch -exact [names $result] [get_full_name $cell]] < 0 } {
      lappend result $cell
    }
  }
  return $result
}

set synchronizers [get_cells -hierarchical $::env(CHECK_SYNCHRONIZERS)]
if { [llength $synchronizers] == 0 } {
  say "FAIL reset_pipeline: no synchronizer output stage matches $::env(CHECK_SYNCHRONIZERS)"
  close $report
  exit 1
}

foreach synchronizer $synchronizers {
  set name [get_full_name $synchronizer]
  set output [get_pins -of_objects $synchronizer -filter "direction == output"]
  set first [cells_of [data_ends $output]]
  if { [llength $first] != 1 } {
    say "FAIL $name reaches [llength $first] flops: [lrange [names $first] 0 5]"
    set failed 1
    continue
  }
  set stage [lindex $first 0]
  set stage_name [get_full_name $stage]
  set stage_output [get_pins -of_objects $stage -filter "direction == output"]
  set second_ends [data_ends $stage_output]
  set impure 0
  foreach end $second_ends {
    if { $impure } {
      break
    }
    foreach start [get_fanin -to $end -startpoints_only -flat] {
      set start_cell [get_full_name [get_cells -of_objects $start]]
      if { $start_cell eq "" || $start_cell eq $stage_name } {
        continue
      }
      # A test_mode or constant port may select; any other register may not
      if { [get_property $start direction] ne "input" || [get_property $start is_clock] } {
        say "FAIL $name: [get_full_name $end] behind $stage_name also depends on [get_full_name $start], and maybe more"
        set impure 1
        set failed 1
        break
      }
    }
  }
  if { !$impure } {
    say "pass $name -> $stage_name -> [llength $second_ends] flops: [lrange [names [cells_of $second_ends]] 0 5]"
  }
}

if { $failed } {
  say "FAIL reset_pipeline"
} else {
  say "PASS reset_pipeline: [llength $synchronizers] synchronizers"
}
close $report
exit $failed

# Clock arrival by sink group at both corners, into reports/clock_groups_<stage>.txt.
# A slice's registers are counted at its clk pin plus the insertion delay of its
# view (the late clock-tree path, rising).

proc clock_arrival { scene pin } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if { [regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return {}
}

proc report_clock_groups { stage } {
  set groups [dict create]
  foreach pin [get_pins -quiet u_slice*/clk] {
    dict lappend groups slices $pin
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram_256x*"] -filter "name == clk"] {
    dict lappend groups srams $pin
  }
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_macro] } {
      continue
    }
    set name [get_full_name $cell]
    if { [string match u_loop.* $name] } {
      dict lappend groups loop_flops $pin
    } elseif { [string match u_loader.* $name] } {
      dict lappend groups loader_flops $pin
    } else {
      dict lappend groups other_flops $pin
    }
  }
  set file [open $::env(REPORTS_DIR)/clock_groups_$stage.txt w]
  puts $file [format "%-6s %-13s %6s %9s %9s %9s %9s" scene group pins min max mean spread]
  foreach scene {slow fast} {
    dict for {group pins} $groups {
      set times {}
      foreach pin $pins {
        set time [clock_arrival $scene $pin]
        if { $time ne {} } {
          lappend times $time
        }
      }
      if { ![llength $times] } {
        puts $file [format "%-6s %-13s %6d  no arrival" $scene $group [llength $pins]]
        continue
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
      puts $file [format "%-6s %-13s %6d %9.1f %9.1f %9.1f %9.1f" $scene $group [llength $times] $low $high $mean \
        [expr { $high - $low }]]
    }
  }
  close $file
  report_clock_latency -include_internal_latency >> $::env(REPORTS_DIR)/clock_groups_$stage.txt
}

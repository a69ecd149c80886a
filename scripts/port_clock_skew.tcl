# Clock arrival at the port registers of a level after its clock tree, at each corner

set failures 0
proc fail { message } {
  global failures
  incr failures
  puts "FAIL port_clock_skew: $message"
}

foreach name {CHECK_DB CHECK_SDC CHECK_SLOW_LIBS CHECK_FAST_LIBS CHECK_WINDOWS CHECK_REPORT PLATFORM_DIR} {
  if { ![info exists ::env($name)] } {
    puts "FAIL port_clock_skew: $name is not set"
    exit 1
  }
}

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

# Extracted wires once routed, estimates before
source $::env(PLATFORM_DIR)/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  # The timer sees extracted wires only once they are read back as SPEF
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(CHECK_REPORT)].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Port registers: data pins reached from an input, clock pins that reach an output.
# A constant input (scan_en, test_mode in func) reaches nothing, since the walk
# takes only the arcs the timer uses.
set register_data [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
  dict set register_data [get_full_name $pin] 1
}
set port_registers [dict create]
set data_inputs {}
foreach port [all_inputs] {
  if { [llength [get_property $port clocks]] == 0 } {
    lappend data_inputs $port
  }
}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  if { [dict exists $register_data [get_full_name $pin]] } {
    dict set port_registers [get_full_name [get_property $pin instance]] in
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if { [get_property $pin is_port] || ![get_property $pin is_register_clock] } {
    continue
  }
  set instance [get_full_name [get_property $pin instance]]
  if { [dict exists $port_registers $instance] } {
    dict set port_registers $instance both
  } else {
    dict set port_registers $instance out
  }
}

# Macros are no sinks of the tree
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [get_property $pin instance]
  if { [get_property $instance is_macro] } {
    continue
  }
  dict set sinks [get_full_name $instance] $pin
}

# Arrival of the rising edge at each corner, midway between early and late
set report [open $::env(CHECK_REPORT) w]
proc say { text } {
  global report
  puts $text
  puts $report $text
}
say "database $::env(CHECK_DB)"
say "parasitics [expr { $routed ? {extracted} : {estimated from placement} }]"
say "port registers [dict size $port_registers]"

foreach {clock window} $::env(CHECK_WINDOWS) {
  if { [llength [get_clocks -quiet $clock]] == 0 } {
    fail "no clock $clock"
    continue
  }
  foreach corner {slow fast} {
    set arrivals [dict create]
    set unread 0
    dict for {instance side} $port_registers {
      if { ![dict exists $sinks $instance] } {
        continue
      }
      set pin [dict get $sinks $instance]
      with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
      set head "($clock ^) r "
      set at [string first $head $text]
      if { $at < 0 } {
        continue
      }
      if { [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
        incr unread
        if { $unread <= 3 } {
          puts "     cannot read the arrival at [get_full_name $pin]: $text"
        }
        continue
      }
      dict set arrivals [get_full_name $pin] [expr { ($early + $late) / 2.0 }]
    }
    if { $unread > 0 } {
      fail "$clock $corner: $unread clock pins without a readable arrival"
    }
    if { [dict size $arrivals] == 0 } {
      fail "$clock $corner: no port register"
      continue
    }
    set values [dict values $arrivals]
    set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set outside {}
    dict for {pin time} $arrivals {
      if { abs($time - $mean) > $window } {
        lappend outside [list $pin [expr { $time - $mean }]]
      }
    }
    say [format "%-8s %-4s %5d registers  insertion mean %7.1f min %7.1f max %7.1f ps  spread %6.1f ps  worst off mean %+7.1f / %+7.1f ps  window %.1f ps" \
      $clock $corner [dict size $arrivals] $mean $low $high [expr { $high - $low }] [expr { $low - $mean }] [expr { $high - $mean }] $window]
    if { [llength $outside] > 0 } {
      fail [format "%s %s: %d port registers more than %s ps off the mean of %.1f ps" $clock $corner [llength $outside] $window $mean]
      foreach entry [lrange [lsort -real -decreasing -index 1 [lmap item $outside { list [lindex $item 0] [expr { abs([lindex $item 1]) }] }]] 0 9] {
        set pin [lindex $entry 0]
        say [format "     %+7.1f ps  %s (%s)" [expr { [dict get $arrivals $pin] - $mean }] $pin \
          [dict get $port_registers [get_full_name [get_property [lindex [get_pins $pin] 0] instance]]]]
      }
    }
  }
}

# Whole trees, for comparison
foreach corner {slow fast} {
  with_output_to_variable text [list report_clock_latency -scenes $corner -digits 1]
  puts $report "\nall registers, $corner\n$text"
}
close $report

if { $failures > 0 } {
  puts "FAIL port_clock_skew: $failures faults, see $::env(CHECK_REPORT)"
  exit 1
}
puts "PASS port_clock_skew: every port register within its window of the mean"

# Flat timing of the top with every slice netlist inside, one mode a session, at both corners

set failures 0
proc fail { message } {
  global failures
  incr failures
  puts "FAIL flat_timing: $message"
}

foreach name {CHECK_TOP CHECK_TOP_NETLIST CHECK_TOP_SPEF CHECK_BLOCK_NETLIST CHECK_BLOCK_SPEF CHECK_BLOCK_PATHS
              CHECK_SLOW_LIBS CHECK_FAST_LIBS CHECK_SDC CHECK_MODE CHECK_REPORT CHECK_REQUIRE} {
  if { ![info exists ::env($name)] } {
    puts "FAIL flat_timing: $name is not set"
    exit 1
  }
}

# Inputs, and how their parasitics were made
set stages {}
foreach file [list $::env(CHECK_TOP_NETLIST) $::env(CHECK_TOP_SPEF) $::env(CHECK_BLOCK_NETLIST) $::env(CHECK_BLOCK_SPEF)] {
  if { ![file exists $file] } {
    puts "FAIL flat_timing: no $file"
    exit 1
  }
}
foreach spef [list $::env(CHECK_TOP_SPEF) $::env(CHECK_BLOCK_SPEF)] {
  if { ![file exists $spef.stage] } {
    puts "FAIL flat_timing: $spef has no stage file beside it"
    exit 1
  }
  set file [open $spef.stage]
  lappend stages [string trim [read $file]]
  close $file
}
set extracted [expr { [lsort -unique $stages] eq "extracted" }]
if { $::env(CHECK_REQUIRE) eq "extracted" && !$extracted } {
  puts "FAIL flat_timing: parasitics are $stages, not extracted from routed databases"
  exit 1
}

define_corners slow fast
foreach lib $::env(CHECK_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CHECK_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_verilog $::env(CHECK_BLOCK_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design $::env(CHECK_TOP)

# The block's parasitics once for each of its instances
foreach path $::env(CHECK_BLOCK_PATHS) {
  if { [llength [get_cells -quiet $path]] != 1 } {
    puts "FAIL flat_timing: no instance $path"
    exit 1
  }
  read_spef -path $path $::env(CHECK_BLOCK_SPEF)
}
read_spef $::env(CHECK_TOP_SPEF)

# Port budgets count from the top's own registers, as in the top's timing, its
# sign-off and its timing view, where each slice is a macro. Flat, the slices'
# registers joined the mean and moved the reference of every port 20 ps
# earlier at the fast corner (run P6), which read as hold misses at the input
# registers. all_registers leaves them out while the SDC is read.
proc inside_block { pin } {
  foreach path $::env(CHECK_BLOCK_PATHS) {
    if { [string match $path/* [get_full_name $pin]] } {
      return 1
    }
  }
  return 0
}
rename all_registers all_registers_flat
proc all_registers { args } {
  lmap pin [all_registers_flat {*}$args] { if { [inside_block $pin] } continue; set pin }
}

# Trees are built once the levels are routed; a placed run times ideal clocks
set ::clock_tree_built $extracted
read_sdc $::env(CHECK_SDC)
if { $extracted } {
  set_propagated_clock [all_clocks]
}

# Reference pins, which must be the top's own
set references {}
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  set at [lsearch -exact $words -reference_pin]
  if { $at < 0 } {
    lappend references "[get_name $clock] ideal"
    continue
  }
  set pin [lindex $words $at+1]
  if { [inside_block $pin] } {
    puts "FAIL flat_timing: the port reference of [get_name $clock] lies inside a block, at [get_full_name $pin]"
    exit 1
  }
  lappend references "[get_name $clock] [get_full_name $pin]"
}
rename all_registers {}
rename all_registers_flat all_registers

set report [open $::env(CHECK_REPORT) w]
puts $report "mode $::env(CHECK_MODE), parasitics [join $stages { and }], clocks [expr { $extracted ? {propagated} : {ideal} }]"
puts $report "port references: [join $references {, }]"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup_wns [expr { [sta::worst_slack_scene $scene max] / 1e-12 }]
  set setup_tns [expr { [sta::total_negative_slack_scene_cmd $scene max] / 1e-12 }]
  set hold_wns [expr { [sta::worst_slack_scene $scene min] / 1e-12 }]
  set hold_tns [expr { [sta::total_negative_slack_scene_cmd $scene min] / 1e-12 }]
  set line [format "%-5s %-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
    $::env(CHECK_MODE) $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  puts $line
  puts $report $line
  if { $setup_wns < 0 } {
    fail "$::env(CHECK_MODE) $corner setup WNS [format %.1f $setup_wns] ps"
  }
  if { $hold_wns < 0 } {
    fail "$::env(CHECK_MODE) $corner hold WNS [format %.1f $hold_wns] ps"
  }
}
foreach corner {slow fast} {
  puts $report "\n$corner, worst setup paths"
  with_output_to_variable text [list report_checks -path_delay max -scenes $corner -group_path_count 5 -format end]
  puts $report $text
  puts $report "\n$corner, worst hold paths"
  with_output_to_variable text [list report_checks -path_delay min -scenes $corner -group_path_count 5 -format end]
  puts $report $text
}
with_output_to_variable text [list report_checks -path_delay max -scenes slow -fields {slew capacitance fanout}]
puts $report $text
close $report

if { !$extracted } {
  puts "note: parasitics are estimated from placement and clocks are ideal, so these figures are not sign-off"
}
if { $failures > 0 } {
  puts "FAIL flat_timing: $::env(CHECK_MODE) has $failures faults, see $::env(CHECK_REPORT)"
  exit 1
}
puts "PASS flat_timing: $::env(CHECK_MODE) meets setup and hold at both corners"

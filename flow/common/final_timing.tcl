# Routed level: setup and hold at both corners on extracted wires, clock skew
# and insertion delay, into reports/final_timing.txt

define_corners slow fast
foreach lib $::env(LAYOUT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LAYOUT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] routed_wires.tcl]
extracted_wires [file rootname $::env(LAYOUT_REPORT)].spef $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set file $::env(LAYOUT_REPORT)
set out [open $file w]
foreach scene {slow fast} {
  set handle [sta::find_scene $scene]
  puts $out [format "%-5s setup_wns %8.1f ps  setup_tns %10.1f ps  hold_wns %8.1f ps  hold_tns %10.1f ps" $scene \
    [expr { [sta::worst_slack_scene $handle max] / 1e-12 }] [expr { [sta::total_negative_slack_scene_cmd $handle max] / 1e-12 }] \
    [expr { [sta::worst_slack_scene $handle min] / 1e-12 }] [expr { [sta::total_negative_slack_scene_cmd $handle min] / 1e-12 }]]
}
close $out
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -format end >> $file
  report_checks -path_delay min -scenes $scene -group_path_count 10 -format end >> $file
}
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} >> $file
report_checks -path_delay min -scenes fast >> $file
foreach scene {slow fast} {
  report_clock_skew -scenes $scene >> $file
  report_clock_latency -scenes $scene >> $file
}
report_design_area >> $file

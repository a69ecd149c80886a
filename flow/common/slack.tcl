# Setup and hold at the slow corner, into reports/slack_<stage>.txt

proc report_slow_slack { stage } {
  set scene [sta::find_scene slow]
  set setup_wns [sta::worst_slack_scene $scene max]
  set setup_tns [sta::total_negative_slack_scene_cmd $scene max]
  set hold_wns [sta::worst_slack_scene $scene min]
  set hold_tns [sta::total_negative_slack_scene_cmd $scene min]
  set lines [list \
    [format "stage      %s" $stage] \
    [format "setup_wns  %.1f ps" [expr { $setup_wns / 1e-12 }]] \
    [format "setup_tns  %.1f ps" [expr { $setup_tns / 1e-12 }]] \
    [format "hold_wns   %.1f ps" [expr { $hold_wns / 1e-12 }]] \
    [format "hold_tns   %.1f ps" [expr { $hold_tns / 1e-12 }]]]
  puts [join $lines "\n"]
  set file [open $::env(REPORTS_DIR)/slack_$stage.txt w]
  puts $file [join $lines "\n"]
  close $file
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end \
    > $::env(REPORTS_DIR)/slack_${stage}_paths.txt
  report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} \
    >> $::env(REPORTS_DIR)/slack_${stage}_paths.txt
  report_checks -path_delay min -scenes slow \
    >> $::env(REPORTS_DIR)/slack_${stage}_paths.txt
}

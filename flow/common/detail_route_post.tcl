# Further router calls while violations are left: each goes on from the
# wires it finds, and the first call stops once its count no longer falls

proc route_violations { report } {
  if { ![file exists $report] } {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
for { set call 1 } { $call <= 2 && [route_violations $report] > 0 } { incr call } {
  utl::info FLW 590 "[route_violations $report] routing violations left, router call [expr { $call + 1 }]."
  detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log -drc_report_iter_step 5
}
utl::info FLW 591 "[route_violations $report] routing violations left."

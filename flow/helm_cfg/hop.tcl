# Issue bus from the loop controller to each slice, slow corner, into
# reports/issue_hop_<stage>.txt

proc report_issue_hop { stage } {
  set file $::env(REPORTS_DIR)/issue_hop_$stage.txt
  set out [open $file w]
  puts $out [format "%-8s %10s %10s %12s" slice slack_ps arrival_ps distance_um]
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    set paths [find_timing_paths -path_delay max -scenes slow -to [get_pins $slice/issue_*] -group_path_count 1]
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set start_box [[sta::sta_to_db_inst [get_property $start instance]] getBBox]
    set end_box [[sta::sta_to_db_inst [get_cells $slice]] getBBox]
    set distance [expr { abs([$start_box xMin] - [$end_box xMax]) + abs([$start_box yMin] - [$end_box yMin]) }]
    puts $out [format "%-8s %10.1f %10.1f %12.0f" $slice \
      [get_property $path slack] [get_property $path arrival] \
      [ord::dbu_to_microns $distance]]
  }
  close $out
  report_checks -path_delay max -scenes slow -to [get_pins u_slice0/issue_*] \
    -fields {slew capacitance fanout} >> $file
}

# Clock arrival by sink group and slack on the global routes

source [file join [file dirname [info script]] clock_groups.tcl]
source [file join [file dirname [info script]] .. common slack.tcl]
report_clock_groups grt
report_slow_slack grt

# Slow-corner slack after global placement

source [file join [file dirname [info script]] slack.tcl]
report_slow_slack global_place

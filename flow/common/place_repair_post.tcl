# Slow-corner slack after placement repair

source [file join [file dirname [info script]] slack.tcl]
report_slow_slack place_repair

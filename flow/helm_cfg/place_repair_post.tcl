# Slow-corner slack and the issue hop after placement repair

source [file join [file dirname [info script]] .. common slack.tcl]
source [file join [file dirname [info script]] hop.tcl]
report_slow_slack place_repair
report_issue_hop place_repair

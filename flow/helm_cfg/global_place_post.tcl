# Spare cells, then the slow-corner slack and the issue hop after global placement

source [file join [file dirname [info script]] .. common spare_cells.tcl]
source [file join [file dirname [info script]] .. common slack.tcl]
source [file join [file dirname [info script]] hop.tcl]
report_slow_slack global_place
report_issue_hop global_place

# After the tree: port budgets against the built tree, then setup and hold
# repair at both corners

# The SDC again, now that the port budgets can follow the tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan chains by placement and clock arrival, ahead of the hold repair
source [file join [file dirname [info script]] scan_reorder.tcl]

source [file join [file dirname [info script]] input_hold.tcl]
input_hold_insert tree
detailed_placement
estimate_parasitics -placement

# The layout tool's hold repair settings, where the make include names them
if { [info exists ::env(LAYOUT_HOLD_TCL)] } {
  source $::env(LAYOUT_HOLD_TCL)
}
repair_timing_helper
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] slack.tcl]
report_slow_slack cts
report_clock_skew > $::env(REPORTS_DIR)/clock_skew_cts.txt
report_clock_latency > $::env(REPORTS_DIR)/clock_latency_cts.txt

# Issue hop and slack of a saved top at the period that CORE_PERIOD_PS gives,
# slow corner, from placement or global route estimates

define_corners slow
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty -corner slow $lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(LAYOUT_CLOCKS_BUILT)] } {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -$::env(LAYOUT_PARASITICS)

source [file join [file dirname [info script]] .. common slack.tcl]
source [file join [file dirname [info script]] hop.tcl]
report_slow_slack $::env(LAYOUT_STAGE)
report_issue_hop $::env(LAYOUT_STAGE)

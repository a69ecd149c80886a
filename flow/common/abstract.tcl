# Abstract and timing view of a placed level, one corner a session. The SDC's
# set_driving_cell does nothing here, since the model would otherwise count the
# port driver's delay into every arc.

foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)

rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell { args } {
}
read_sdc $::env(LAYOUT_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_place_$::env(LAYOUT_CORNER) \
  [file join $::env(LAYOUT_VIEWS) ${design}_$::env(LAYOUT_CORNER).lib]
if { $::env(LAYOUT_CORNER) eq "slow" } {
  write_abstract_lef -bloat_occupied_layers [file join $::env(LAYOUT_VIEWS) $design.lef]
}

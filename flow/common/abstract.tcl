# Abstract and timing view of a level, one corner a session. The SDC is read
# with PORT_DRIVERS=0, without its set_driving_cell, since the model would
# otherwise count the port driver's delay into every arc.

foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)

# A routed level is timed with its tree and on its extracted wires
set routed [string match *6_final* [file tail $::env(LAYOUT_DB)]]
set ::clock_tree_built $routed
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set design [[ord::get_db_block] getName]
set views $::env(LAYOUT_VIEWS)

if { $routed } {
  set_propagated_clock [all_clocks]
  source [file join [file dirname [info script]] routed_wires.tcl]
  extracted_wires [file join $views $design.spef] $::env(PLATFORM_DIR)/rcx_patterns.rules
  # The port reference follows the clock arrivals on these wires
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

set stage [expr { $routed ? "route" : "place" }]
write_timing_model -library_name ${design}_${stage}_$::env(LAYOUT_CORNER) \
  [file join $views ${design}_$::env(LAYOUT_CORNER).lib]
if { $::env(LAYOUT_CORNER) eq "slow" } {
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
  if { $routed } {
    write_verilog -remove_cells [get_lib_cells -quiet {*/TAPCELL* */FILLER* */DECAP*}] [file join $views $design.v]
  }
}

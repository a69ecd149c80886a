# Further router calls while violations are left: each goes on from the
# wires it finds, and the first call stops once its count no longer falls.
# Where the level sets ROUTED_HOLD_MARGIN, slew and hold (and setup, with
# ROUTED_SETUP_MARGIN) are then repaired on the extracted wires and the
# touched nets routed again.

proc route_violations { report } {
  if { ![file exists $report] } {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

proc route_clean { report } {
  for { set call 1 } { $call <= 2 && [route_violations $report] > 0 } { incr call } {
    utl::info FLW 590 "[route_violations $report] routing violations left, router call [expr { $call + 1 }]."
    detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log -drc_report_iter_step 5
  }
  utl::info FLW 591 "[route_violations $report] routing violations left."
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
route_clean $report

# Hold repair on the routed wires. The port budgets are read again on them,
# since the SDC written after the clock tree keeps the register then at the
# mean clock arrival as the reference of every port. Repaired on estimated
# wires alone, the routed slice missed hold at the fast corner by up to 9 ps.
source [file join [file dirname [info script]] routed_wires.tcl]

proc routed_wires { spef } {
  extracted_wires $spef $::env(RCX_RULES)
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Hold repair through the layout tool's settings where the make include names
# them, else the plain command
if { [info exists ::env(LAYOUT_HOLD_TCL)] } {
  source $::env(LAYOUT_HOLD_TCL)
}
proc routed_hold_repair { margin } {
  if { [info commands ::hold_repair] ne {} } {
    ::hold_repair $margin
  } else {
    repair_timing -hold -hold_margin $margin
  }
}

if { [info exists ::env(ROUTED_HOLD_MARGIN)] } {
  set spef $::env(RESULTS_DIR)/5_2_route.spef
  set_dont_use $::env(DONT_USE_CELLS)
  routed_wires $spef
  global_route -start_incremental
  # Where the level sets a guard, hold cells whose ends meet the margin and
  # the guard without them are taken back first (hold_recover.tcl)
  set recover [info exists ::env(ROUTED_HOLD_RECOVER_GUARD)]
  if { $recover } {
    source [file join [file dirname [info script]] hold_recover.tcl]
    hold_recover $::env(ROUTED_HOLD_MARGIN) $::env(ROUTED_HOLD_RECOVER_GUARD)
  }
  # Slew, capacitance and fanout on the extracted wires first: the slice's
  # first sign-off found two long nets past the 320 ps slew limit.
  repair_design
  source [file join [file dirname [info script]] input_hold.tcl]
  input_hold_resize
  input_hold_insert routed
  routed_hold_repair $::env(ROUTED_HOLD_MARGIN)
  # Padding hold here can take setup under its margin on the fill bus, so
  # setup is repaired next, and the few ends that this takes under the hold
  # margin are padded again.
  if { [info exists ::env(ROUTED_SETUP_MARGIN)] } {
    repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_pin_swap
    routed_hold_repair $::env(ROUTED_HOLD_MARGIN)
  }
  # The repair pads an end in steps (a resize, then a buffer) and keeps the
  # earlier steps when a later one overshoots: the same test again takes those
  # back, and any end left under the margin is padded once more.
  if { $recover } {
    hold_recover $::env(ROUTED_HOLD_MARGIN) $::env(ROUTED_HOLD_RECOVER_GUARD)
    routed_hold_repair $::env(ROUTED_HOLD_MARGIN)
  }
  input_hold_release
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log -drc_report_iter_step 5
  route_clean $report
  routed_wires $spef
  source [file join [file dirname [info script]] slack.tcl]
  report_slow_slack route
}

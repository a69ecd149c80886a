# laypnr's hold repair, in every step that repairs hold (clock tree, global
# route, routed wires). The flow's scripts source this file where the make
# include names it (LAYOUT_HOLD_TCL), and call hold_repair for hold.
#
# Unless told otherwise, laypnr's repair_timing also pads ends that already
# meet the hold margin ("keeps slack in hand"), as far as the rows allow. In
# release 1.1's top it added 3,867 buffers at global routing while three ends
# were under the 5 ps margin; the cfg_word and ldst_out ends it padded had
# 21.2 ps or more before it ran and about 80 ps after. -hold_missed_only holds
# the repair to the ends under the margin, which stays as it was.
#
# The repair may take the kit's delay cells (HB1 to HB4), which the level's
# DONT_USE_CELLS bars with the other weak cells: one delay cell of the size a
# bit needs, in place of a chain of BUFx2. They are freed for the hold repair
# alone and barred again after it, so setup repair and resizing never pick
# them.

set ::hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc ::hold_repair { margin args } {
  set cells [get_lib_cells -quiet $::hold_delay_cells]
  if { [llength $cells] == 0 } {
    error "hold_repair: no delay cells match $::hold_delay_cells"
  }
  unset_dont_use $cells
  set status [catch { repair_timing -hold -hold_margin $margin -hold_missed_only {*}$args -verbose } message]
  set_dont_use $cells
  if { $status } {
    error $message
  }
}

# The stock steps' helper repairs setup and hold in one call: here setup
# first, then hold as above, to the same margins.
if { [info commands ::stock_repair_timing_helper] eq {} } {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper { args } {
    ::stock_repair_timing_helper -setup {*}$args
    ::hold_repair $::env(HOLD_SLACK_MARGIN)
  }
}

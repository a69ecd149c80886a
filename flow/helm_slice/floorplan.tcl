# Slice outline from the netlist's area: 48% utilization at 2.4:1. The first
# synthesis (1,158 um2 of cells beside 12,449 um2 of SRAM) gives a core of
# 260.928 x 110.160 um (2.37:1) at 47.7%.

set target_utilization 0.48
set aspect_ratio 2.4
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Areas as synthesized
set macro_area 0.0
set cell_area 0.0
set macro_height 0.0
set macro_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    set macro_width [expr { double([$master getWidth]) / $dbu }]
    set macro_height [expr { double([$master getHeight]) / $dbu }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Rows and taps
set row_height 0.27
set tap_area [expr { 0.108 * $row_height }]
# Tapcell at a distance of 25 um puts a tap every 50 um of each row, staggered
# between rows, and an end cap at each end of a row piece.
set tap_pitch 50.0
set columns 4
set halo $::env(MACRO_ROWS_HALO_X)

proc tap_estimate { width height } {
  upvar row_height row_height tap_pitch tap_pitch columns columns macro_height macro_height \
    macro_width macro_width halo halo
  set macro_rows [expr { ceil((2 * $macro_height + $halo) / $row_height) }]
  set rows [expr { floor($height / $row_height) }]
  set strip_rows [expr { $rows - $macro_rows }]
  set channel [expr { $width / $columns - $macro_width - $halo }]
  set per_segment [expr { 2 + $channel / $tap_pitch }]
  set per_row [expr { 2 + $width / $tap_pitch }]
  return [expr { $macro_rows * $columns * $per_segment + $strip_rows * $per_row }]
}

# The taps depend on the outline, so settle it in a few rounds
set height [expr { sqrt(($macro_area + $cell_area) / $target_utilization / $aspect_ratio) }]
for { set round 0 } { $round < 5 } { incr round } {
  set width [expr { $aspect_ratio * $height }]
  set taps [tap_estimate $width $height]
  set need [expr { $macro_area + $cell_area + $taps * $tap_area }]
  set height [expr { sqrt($need / $target_utilization / $aspect_ratio) }]
}

# Heights step by 2.16 um (rows and M4 tracks) and widths by 1.728 um, so that
# each column pitch is a whole number of sites and M5 tracks. Of the outlines
# on these steps within 0.04 of the aspect ratio, the closest to 48% is taken.
set height_step 2.16
set width_step [expr { $columns * 0.432 }]
set best ""
for { set step -2 } { $step <= 2 } { incr step } {
  set core_height [expr { (round($height / $height_step) + $step) * $height_step }]
  set low [expr { int(ceil(($aspect_ratio - 0.04) * $core_height / $width_step)) }]
  set high [expr { int(floor(($aspect_ratio + 0.04) * $core_height / $width_step)) }]
  for { set count $low } { $count <= $high } { incr count } {
    set core_width [expr { $count * $width_step }]
    set taps [tap_estimate $core_width $core_height]
    set utilization [expr { ($macro_area + $cell_area + $taps * $tap_area) / ($core_width * $core_height) }]
    set miss [expr { abs($utilization - $target_utilization) + 0.01 * abs($core_width / $core_height - $aspect_ratio) }]
    if { $best eq "" || $miss < [lindex $best 0] } {
      set best [list $miss $core_width $core_height]
    }
  }
}
lassign $best miss core_width core_height

set column_pitch [expr { $core_width / $columns }]
set strip [expr { $core_height - 2 * $macro_height - $halo }]
set channel [expr { $column_pitch - $macro_width - $halo }]
if { $strip < 10.0 } {
  utl::error FLW 501 "Slice outline leaves a south strip of only [format %.2f $strip] um."
}

# Margins keep the rails and their vias inside the die and off its edges
set margin_x 0.432
set margin_y $height_step
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

set taps [tap_estimate $core_width $core_height]
set utilization [expr { ($macro_area + $cell_area + $taps * $tap_area) / ($core_width * $core_height) }]

set report [list \
  "Slice outline derivation" \
  [format "  macros           %10.1f um2" $macro_area] \
  [format "  standard cells   %10.1f um2 (netlist as synthesized)" $cell_area] \
  [format "  taps, estimated  %10.1f um2 (%d cells)" [expr { $taps * $tap_area }] [expr { int($taps) }]] \
  [format "  target           %10.2f utilization at %.1f:1" $target_utilization $aspect_ratio] \
  [format "  exact outline    %10.2f x %.2f um" [expr { $aspect_ratio * $height }] $height] \
  [format "  core             %10.3f x %.3f um (steps of %.3f and %.2f um)" $core_width $core_height $width_step $height_step] \
  [format "  die              %10.3f x %.3f um (margins %.3f um east and west, %.2f um north and south)" $die_width $die_height $margin_x $margin_y] \
  [format "  aspect ratio     %10.3f" [expr { $core_width / $core_height }]] \
  [format "  utilization      %10.2f %%" [expr { 100.0 * $utilization }]] \
  [format "  column pitch     %10.3f um, channel %.3f um beside each SRAM column" $column_pitch $channel] \
  [format "  south strip      %10.3f um under the SRAMs" $strip]]
puts [join $report "\n"]
set report_file [open $::env(REPORTS_DIR)/outline.rpt w]
puts $report_file [join $report "\n"]
close $report_file

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

# Slice outline from the netlist's area: 48% utilization at 2.4:1. The first
# synthesis (1,158 um2 of cells beside 12,449 um2 of SRAM) gives a core of
# 260.928 x 110.160 um (2.37:1) at 47.7%, and the 16.56 um of height beside
# the SRAM stacks is split by track demand between a north margin, which
# carries the fill bus, a gap between the banks and the south strip.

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
set halo_y $::env(MACRO_ROWS_HALO_Y)

# The banks stand apart by 22 M4 tracks. Stacked flush, the lowest read pin of
# bank 1 sat one track above bank 0's obstruction, and its access wire shorted
# there in every column.
set m4_pitch 0.048
set bank_gap [expr { 22 * $m4_pitch }]

proc tap_estimate { width height } {
  upvar row_height row_height tap_pitch tap_pitch columns columns macro_height macro_height \
    macro_width macro_width halo halo halo_y halo_y bank_gap bank_gap
  set macro_rows [expr { ceil((2 * $macro_height + $bank_gap + 2 * $halo_y) / $row_height) }]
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
set channel [expr { $column_pitch - $macro_width - 2 * $halo }]

# Margins keep the rails and their vias inside the die and off its edges
set margin_x 0.432
set margin_y $height_step
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

# Horizontal wires pass a column only above or below its SRAMs, which block M1
# to M4, while M5 runs north to south. A micron of core height holds 25.6 M2
# tracks less one a row for the rail, and 20.8 M4 tracks, so 36.3 after the 15%
# global routing reserve. The die margin beyond the core has no rails and adds
# 39.4 a micron.
#
# Demand past a column, counted from the netlist's buses:
#   north  256 fill data, 6 bank 1 address, its chip and write enables and
#          the SRAM clock: 266 tracks
#   south  16 stage mask and 3 rotation bits to the word registers, 6 bank 0
#          address, its enables, 2 read selects, reset, scan enable, clock and
#          4 scan chains: about 40 tracks, beside the rows that hold the 512
#          pass-through flops, their port buffers and the issue capture
#
# The north margin carries its demand at 70% of its tracks, since every fill
# bit also drops into four channels, and the strip takes the rest. In the
# first routing of this floorplan 257 nets passed column 3 in the north margin
# and 83 to 126 passed a column in the strip, local wiring included.
set core_tracks [expr { 0.85 * (1.0 / 0.039 - 1.0 / $row_height + 1.0 / $m4_pitch) }]
set margin_tracks [expr { 0.85 * (1.0 / 0.039 + 1.0 / $m4_pitch) * $margin_y }]
set north_demand 266
set south_demand 40
set north_load 0.70
set north [expr { ceil(($north_demand / $north_load - $margin_tracks) / $core_tracks / $m4_pitch) * $m4_pitch }]
set strip [expr { $core_height - 2 * $macro_height - $bank_gap - $north }]
set north_tracks [expr { $north * $core_tracks + $margin_tracks }]
set strip_tracks [expr { $strip * $core_tracks + $margin_tracks }]
if { $strip < 6.0 } {
  utl::error FLW 501 "Slice outline leaves a south strip of only [format %.2f $strip] um."
}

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
  [format "  column pitch     %10.3f um, channel %.3f um of rows beside each SRAM column" $column_pitch $channel] \
  [format "  north margin     %10.3f um above the SRAMs, %.0f tracks for %d" $north $north_tracks $north_demand] \
  [format "  bank gap         %10.3f um between bank 0 and bank 1" $bank_gap] \
  [format "  south strip      %10.3f um under the SRAMs, %.0f tracks for %d" $strip $strip_tracks $south_demand]]
puts [join $report "\n"]
set report_file [open $::env(REPORTS_DIR)/outline.rpt w]
puts $report_file [join $report "\n"]
close $report_file

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

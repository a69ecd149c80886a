# Spans: column<j> is SRAM column j, channel<j> the channel east of it, sram and
# strip the heights of the SRAM rows and of the south strip, north the height
# from the middle of bank 1 to the north edge
proc slice_span { edge span } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set margin 0.5
  set columns {}
  set sram_bottom ""
  set sram_top ""
  set sram_height 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    regexp {part\D{0,3}([0-9]+)} [$inst getName] -> part
    set box [$inst getBBox]
    dict set columns $part [list [$box xMin] [$box xMax]]
    if { $sram_bottom eq "" || [$box yMin] < $sram_bottom } {
      set sram_bottom [$box yMin]
    }
    if { $sram_top eq "" || [$box yMax] > $sram_top } {
      set sram_top [$box yMax]
    }
    set sram_height [$box dy]
  }
  if { [regexp {^column([0-9]+)$} $span -> part] } {
    lassign [dict get $columns $part] low high
  } elseif { [regexp {^channel([0-9]+)$} $span -> part] } {
    set low [lindex [dict get $columns $part] 1]
    set high [expr { [dict exists $columns [expr { $part + 1 }]] ?
      [lindex [dict get $columns [expr { $part + 1 }]] 0] : [$die xMax] }]
  } elseif { $span eq "sram" } {
    set low $sram_bottom
    set high [$die yMax]
  } elseif { $span eq "north" } {
    set low [expr { $sram_top - $sram_height / 2 }]
    set high [$die yMax]
  } elseif { $span eq "strip" } {
    set low [$die yMin]
    set high $sram_bottom
  } else {
    utl::error FLW 545 "Unknown pin span $span."
  }
  return [list [expr { double($low) / $dbu + $margin }] [expr { double($high) / $dbu - $margin }]]
}

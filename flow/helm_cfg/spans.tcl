# Spans: inst:pins is the stretch that those pins of a slice cover, region the
# top's own region at the east end, edge the whole edge
proc top_span { edge span } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  if { [regexp {^([^:]+):(.+)$} $span -> inst_name pins] } {
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      utl::error FLW 555 "No instance $inst_name for a pin span."
    }
    set low ""
    set high ""
    foreach pin [pin_expand $pins] {
      set iterm [$inst findITerm $pin]
      if { $iterm == "NULL" } {
        utl::error FLW 556 "$inst_name has no pin $pin."
      }
      set box [$iterm getBBox]
      set along [expr { $edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2 }]
      if { $low eq "" || $along < $low } {
        set low $along
      }
      if { $high eq "" || $along > $high } {
        set high $along
      }
    }
    set guard [expr { $low == $high ? 0.5 : 0.1 }]
    return [list [expr { double($low) / $dbu - $guard }] [expr { double($high) / $dbu + $guard }]]
  } elseif { $span eq "region" } {
    set region_start 0
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] eq "helm_slice" } {
        set region_start [expr { max($region_start, [[$inst getBBox] xMax]) }]
      }
    }
    return [list [expr { double($region_start) / $dbu + 12.0 }] [expr { double([$core xMax]) / $dbu - 1.0 }]]
  } elseif { $span eq "edge" } {
    if { $edge in {north south} } {
      return [list [expr { double([$die xMin]) / $dbu + 1.0 }] [expr { double([$die xMax]) / $dbu - 1.0 }]]
    }
    return [list [expr { double([$die yMin]) / $dbu + 1.0 }] [expr { double([$die yMax]) / $dbu - 1.0 }]]
  }
  utl::error FLW 557 "Unknown pin span $span."
}

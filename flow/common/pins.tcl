# Ordered pin rows: each line of a pin order file spreads its ports evenly over a
# span of one edge, on free tracks of one layer.

proc pin_expand { spec } {
  if { ![regexp {^([^\[]+)\[([0-9]+):([0-9]+)\]$} $spec -> base from to] } {
    return [list $spec]
  }
  set names {}
  set step [expr { $from <= $to ? 1 : -1 }]
  for { set bit $from } { $bit != $to + $step } { incr bit $step } {
    lappend names "$base\[$bit\]"
  }
  return $names
}

# Supply shapes near the die edge that a pin on this layer must clear
proc pin_obstructions { block layer margin } {
  set die [$block getDieArea]
  set boxes {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set hit 0
        if { [$sbox isVia] } {
          set via [$sbox getTechVia]
          if { $via == "NULL" } {
            set via [$sbox getBlockVia]
          }
          set low [[$via getBottomLayer] getRoutingLevel]
          set high [[$via getTopLayer] getRoutingLevel]
          set level [$layer getRoutingLevel]
          set hit [expr { $level >= $low && $level <= $high }]
        } elseif { [$sbox getTechLayer] == $layer } {
          set hit 1
        }
        if { !$hit } {
          continue
        }
        if { [$sbox xMin] > [$die xMin] + $margin && [$sbox xMax] < [$die xMax] - $margin &&
             [$sbox yMin] > [$die yMin] + $margin && [$sbox yMax] < [$die yMax] - $margin } {
          continue
        }
        # A wide strap needs more than the minimum spacing, so it keeps a
        # pitch more to either side
        set bloat 0
        if { ![$sbox isVia] && min([$sbox getDX], [$sbox getDY]) > 2 * [$layer getWidth] } {
          set bloat [$layer getPitch]
        }
        lappend boxes [list [expr { [$sbox xMin] - $bloat }] [expr { [$sbox yMin] - $bloat }] \
          [expr { [$sbox xMax] + $bloat }] [expr { [$sbox yMax] + $bloat }]]
      }
    }
  }
  return $boxes
}

proc pin_overlaps { boxes x0 y0 x1 y1 } {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0 } {
      return 1
    }
  }
  return 0
}

# Rows of a pin order file: edge, layer, span and the ports in order
proc pin_order_rows { order_file } {
  set file [open $order_file]
  set rows {}
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set ports {}
    foreach spec [lrange $words 3 end] {
      lappend ports {*}[pin_expand $spec]
    }
    lappend rows [list {*}[lrange $words 0 2] $ports]
  }
  close $file
  return $rows
}

# span_proc turns a span word into a range along the edge, in microns
proc place_pin_rows { order_file span_proc } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pin_length 0.4
  set length [expr { round($pin_length * $dbu) }]
  set obstruction_cache [dict create]

  set placed 0
  foreach row [pin_order_rows $order_file] {
    lassign $row edge layer_name span ports
    set layer [$tech findLayer $layer_name]
    set half_width [expr { [$layer getWidth] / 2 }]
    set grid [$block findTrackGrid $layer]
    lassign [$span_proc $edge $span] low high
    set low [expr { round($low * $dbu) }]
    set high [expr { round($high * $dbu) }]

    if { ![dict exists $obstruction_cache $layer_name] } {
      dict set obstruction_cache $layer_name [pin_obstructions $block $layer [expr { 2 * $length }]]
    }
    set boxes [dict get $obstruction_cache $layer_name]
    set clearance [expr { 2 * [$layer getSpacing] }]

    if { $edge eq "north" || $edge eq "south" } {
      set tracks [lsort -integer -unique [$grid getGridX]]
    } else {
      # East and west rows run north to south
      set tracks [lsort -integer -decreasing -unique [$grid getGridY]]
    }

    # Free tracks of the span, then every port on one of them, evenly
    set free {}
    foreach track $tracks {
      if { $track < $low || $track > $high } {
        continue
      }
      if { $edge eq "north" || $edge eq "south" } {
        set y0 [expr { $edge eq "south" ? [$die yMin] : [$die yMax] - $length }]
        set box [list [expr { $track - $half_width - $clearance }] $y0 \
          [expr { $track + $half_width + $clearance }] [expr { $y0 + $length }]]
      } else {
        set x0 [expr { $edge eq "west" ? [$die xMin] : [$die xMax] - $length }]
        set box [list $x0 [expr { $track - $half_width - $clearance }] \
          [expr { $x0 + $length }] [expr { $track + $half_width + $clearance }]]
      }
      if { ![pin_overlaps $boxes {*}$box] } {
        lappend free [list $track $box]
      }
    }
    set count [llength $ports]
    if { [llength $free] < 2 * $count } {
      utl::error FLW 540 "$count ports need [expr { 2 * $count }] free $layer_name tracks in the $edge span $span, which has [llength $free]."
    }
    set step [expr { double([llength $free]) / $count }]

    set index 0
    foreach port $ports {
      if { [$block findBTerm $port] == "NULL" } {
        utl::error FLW 541 "Pin order names $port, which is not a port."
      }
      lassign [lindex $free [expr { int(($index + 0.5) * $step) }]] chosen box
      switch $edge {
        north { set location [list $chosen [expr { [$die yMax] - $length / 2.0 }]] }
        south { set location [list $chosen [expr { [$die yMin] + $length / 2.0 }]] }
        east  { set location [list [expr { [$die xMax] - $length / 2.0 }] $chosen] }
        west  { set location [list [expr { [$die xMin] + $length / 2.0 }] $chosen] }
      }
      if { $edge in {north south} } {
        set size [list [expr { 2.0 * $half_width / $dbu }] $pin_length]
      } else {
        set size [list $pin_length [expr { 2.0 * $half_width / $dbu }]]
      }
      place_pin -pin_name $port -layer $layer_name \
        -location [list [expr { double([lindex $location 0]) / $dbu }] \
                        [expr { double([lindex $location 1]) / $dbu }]] \
        -pin_size $size
      lappend boxes $box
      incr index
      incr placed
    }
    dict set obstruction_cache $layer_name $boxes
  }

  # Every port must have been named
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$bterm getBPins]] == 0 } {
      utl::error FLW 543 "Port [$bterm getName] has no place in the pin order."
    }
  }
  utl::info FLW 544 "Placed $placed pins from $order_file."
}

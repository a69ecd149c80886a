# Scan stitch by location after a first global placement. The chains are the
# scan_in ports that read nothing yet; each clock domain gets its share of them,
# the largest domain the lowest numbers, and chain c ends at scan_out[c].

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The flow skips this placement once every pin is fixed
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

proc port_xy { block name } {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The input port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_root { net } {
  for { set hops 0 } { $hops < 64 && $net != "NULL" } { incr hops } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Free chains
set chains {}
for { set index 0 } { [$block findBTerm "scan_in\[$index\]"] != "NULL" } { incr index } {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if { $net == "NULL" || [llength [$net getITerms]] == 0 } {
    lappend chains $index
  }
}

# Scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if { $root eq "" } {
    utl::error FLW 530 "Scan flop [$inst getName] has no clock port behind it."
  }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
if { [llength $chains] < [dict size $domains] } {
  utl::error FLW 531 "[llength $chains] free chains for [dict size $domains] clock domains."
}

# One chain for each domain, the rest where chains are longest
set order {}
dict for {root flops} $domains {
  lappend order [list $root [llength $flops]]
}
set order [lsort -integer -decreasing -index 1 $order]
set shares [dict create]
foreach entry $order {
  dict set shares [lindex $entry 0] 1
}
for { set spare [expr { [llength $chains] - [dict size $domains] }] } { $spare > 0 } { incr spare -1 } {
  set longest ""
  foreach entry $order {
    lassign $entry root count
    set length [expr { double($count) / [dict get $shares $root] }]
    if { $longest eq "" || $length > [lindex $longest 1] } {
      set longest [list $root $length]
    }
  }
  dict incr shares [lindex $longest 0]
}

set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order_file "# chain position instance invert"
puts $order_file "# invert 1: the register holds the complement of the bit that entered at scan_in"
set total_length 0
set next_chain 0
foreach entry $order {
  set root [lindex $entry 0]
  set flops [lsort -integer -index 1 [dict get $domains $root]]
  set count [dict get $shares $root]
  set per_chain [expr { double([llength $flops]) / $count }]

  # Bands of equal length, west to east
  for { set band 0 } { $band < $count } { incr band } {
    set chain [lindex $chains $next_chain]
    incr next_chain
    set first [expr { int(round($band * $per_chain)) }]
    set last [expr { int(round(($band + 1) * $per_chain)) - 1 }]
    set left [lrange $flops $first $last]

    # Nearest neighbour from the scan_in pin
    lassign [port_xy $block "scan_in\[$chain\]"] x y
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set net [$in_port getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_in_${chain}_net"]
      $in_port connect $net
    }
    # The flop nearest scan_out goes last, so that the chain ends by its port
    lassign [port_xy $block "scan_out\[$chain\]"] out_x out_y
    set final ""
    foreach flop $left {
      set distance [expr { abs([lindex $flop 1] - $out_x) + abs([lindex $flop 2] - $out_y) }]
      if { $final eq "" || $distance < [lindex $final 1] } {
        set final [list [lindex $flop 0] $distance]
      }
    }
    set final [lindex $final 0]

    set position 0
    while { [llength $left] > 0 } {
      set best 0
      set best_distance -1
      set index 0
      foreach flop $left {
        if { [lindex $flop 0] eq $final && [llength $left] > 1 } {
          incr index
          continue
        }
        set distance [expr { abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y) }]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $left $best] inst x y
      set left [lreplace $left $best $best]
      set total_length [expr { $total_length + $best_distance }]

      [$inst findITerm SI] connect $net
      puts $order_file "$chain $position [$inst getName] [expr { $position % 2 }]"
      incr position

      set out [$inst findITerm QN]
      set net [$out getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "[$inst getName]_qn"]
        $out connect $net
      }
    }

    # The RTL ties scan_out low; the last flop drives it now
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    if { $old_net != "NULL" } {
      $out_port disconnect
      set loads 0
      set drivers {}
      foreach iterm [$old_net getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend drivers $iterm
        } else {
          incr loads
        }
      }
      if { $loads == 0 && [llength [$old_net getBTerms]] == 0 } {
        foreach iterm $drivers {
          set driver [$iterm getInst]
          $iterm disconnect
          if { [string match TIE* [[$driver getMaster] getName]] } {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $old_net
      }
    }
    $out_port connect $net
    lassign [port_xy $block "scan_out\[$chain\]"] port_x port_y
    set total_length [expr { $total_length + abs($port_x - $x) + abs($port_y - $y) }]
    puts $order_file "$chain $position scan_out\[$chain\] [expr { $position % 2 }]"
    utl::info FLW 533 "Scan chain $chain on $root: $position flops."
  }
}
close $order_file
utl::info FLW 534 "Scan chains: [llength $chains] chains, [format %.0f [expr { double($total_length) / $dbu }]] um of stitch wire by Manhattan distance."

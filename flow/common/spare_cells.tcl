# Spare cells for metal-only changes, in clusters near the registers.
# Clusters are centred by a greedy cover of the registers as globally placed,
# at SPARE_RADIUS um, on free rows away from macros and blockages, and fixed
# there. Gates get their inputs tied and their outputs open. Spare flops are
# scan flops on their cluster's clock port with D tied low, spliced into the
# nearest chain, so a flop taken by a later change is clocked and scanned.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# One cluster; the flops come first, then the gates west to east
set spare_kinds {
  flop  SDFHx1_ASAP7_75t_L
  flop  SDFHx1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  inv   INVx1_ASAP7_75t_L
  inv   INVx1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  ao22  AO22x1_ASAP7_75t_L
  xor2  XOR2x1_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
}
set radius [expr { round($::env(SPARE_RADIUS) * $dbu) }]
set pitch [expr { round(4.0 * $dbu) }]
set margin [expr { round(3.0 * $dbu) }]

# Clock port behind a register, through buffers, inverters and clock gates
proc spare_clock_port { net } {
  for { set hops 0 } { $hops < 64 && $net != "NULL" } { incr hops } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return $bterm
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if { [string match ICG* $master] } {
        set next [[$driver findITerm CLK] getNet]
      } elseif { [regexp {^(BUF|HB|INV)} $master] } {
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return "NULL"
}

# Registers as placed, with their clock ports
set registers {}
foreach inst [$block getInsts] {
  if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    continue
  }
  set port [spare_clock_port [[$inst findITerm CLK] getNet]]
  if { $port == "NULL" } {
    utl::error FLW 540 "Register [$inst getName] has no clock port behind it."
  }
  set box [$inst getBBox]
  lappend registers [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] \
    [$port getName]]
}

# Free points: in a row, off macros and blockages, away from the core's edge
set core [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keepouts [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set points {}
for { set x [expr { [$core xMin] + $margin }] } { $x < [$core xMax] - $margin } { incr x $pitch } {
  for { set y [expr { [$core yMin] + $margin }] } { $y < [$core yMax] - $margin } { incr y $pitch } {
    set free 1
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
        set free 0
        break
      }
    }
    if { $free } {
      lappend points [list $x $y]
    }
  }
}

# Registers within reach of each free point
proc spare_reach { points registers radius } {
  set reach {}
  foreach point $points {
    lassign $point x y
    set near {}
    set index 0
    foreach register $registers {
      set dx [expr { [lindex $register 0] - $x }]
      set dy [expr { [lindex $register 1] - $y }]
      if { $dx * $dx + $dy * $dy <= $radius * $radius } {
        lappend near $index
      }
      incr index
    }
    lappend reach $near
  }
  return $reach
}
set reach [spare_reach $points $registers $radius]
# A register in a channel between blocks can fall between the free points'
# grid lines. Those left over are covered at this wider radius, which stays
# under the 30 um that each register must have to its cluster.
set wide_radius [expr { round(26.0 * $dbu) }]

# Greedy cover: each cluster goes where it reaches the most registers still uncovered
set covered_by [lrepeat [llength $registers] -1]
set left [llength $registers]
set centres {}
while { $left > 0 } {
  set best -1
  set best_count 0
  set index 0
  foreach near $reach {
    set count 0
    foreach register $near {
      if { [lindex $covered_by $register] < 0 } {
        incr count
      }
    }
    if { $count > $best_count } {
      set best $index
      set best_count $count
    }
    incr index
  }
  if { $best < 0 && $radius < $wide_radius } {
    utl::warn FLW 547 "$left registers lie beyond $::env(SPARE_RADIUS) um of every free point; they are covered within [expr { $wide_radius / $dbu }] um."
    set radius $wide_radius
    set reach [spare_reach $points $registers $radius]
    continue
  }
  if { $best < 0 } {
    utl::error FLW 541 "$left registers lie beyond [expr { $radius / $dbu }] um of every free point."
  }
  set covered {}
  foreach register [lindex $reach $best] {
    if { [lindex $covered_by $register] < 0 } {
      lset covered_by $register [llength $centres]
      lappend covered [lindex $registers $register]
    }
  }
  set left [expr { $left - [llength $covered] }]
  lappend centres [concat [lindex $points $best] [list $covered]]
}

# Clusters. The cluster's flops take the clock ports of the registers that it
# covers, the commonest first, and the next if there is one.
set scan_enable [[$block findBTerm scan_en] getNet]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Rows, and the fixed cells and blockages on each
set rows {}
set obstacles [dict create]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [$core yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_index [expr { ([$box yMin] - $core_bottom) / $row_height }]
  lappend rows [list $row_index [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  dict set obstacles $row_index {}
}
set fixed {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] } {
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach box $fixed {
  lassign $box x0 y0 x1 y1
  for { set row_index [expr { ($y0 - $core_bottom) / $row_height }] } \
      { $row_index * $row_height + $core_bottom < $y1 } { incr row_index } {
    if { [dict exists $obstacles $row_index] } {
      dict lappend obstacles $row_index [list $x0 $x1]
    }
  }
}

set ::spare_cells {}
set cluster 0
foreach centre $centres {
  lassign $centre x y covered
  set ports [dict create]
  foreach register $covered {
    dict incr ports [lindex $register 2]
  }
  set ports [lsort -integer -decreasing -stride 2 -index 1 $ports]
  set clocks [list [lindex $ports 0] [lindex $ports [expr { [llength $ports] > 2 ? 2 : 0 }]]]

  set prefix [format "spare_%02d" $cluster]
  set high [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] ${prefix}_tiehi]
  set low [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tielo]
  set high_net [odb::dbNet_create $block ${prefix}_high]
  set low_net [odb::dbNet_create $block ${prefix}_low]
  [$high findITerm H] connect $high_net
  [$low findITerm L] connect $low_net
  set cells [list $high $low]

  set counts [dict create]
  foreach {kind master} $spare_kinds {
    dict incr counts $kind
    set index [dict get $counts $kind]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_${kind}_[expr { $index - 1 }]]
    if { $kind eq "flop" } {
      set port [lindex $clocks [expr { $index - 1 }]]
      [$inst findITerm CLK] connect [[$block findBTerm $port] getNet]
      [$inst findITerm D] connect $low_net
      [$inst findITerm SE] connect $scan_enable
    } else {
      # NAND inputs high and the rest low, so that every output rests at a known level
      set tie [expr { $kind eq "nand2" || $kind eq "inv" ? $high_net : $low_net }]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $tie
        }
      }
    }
    lappend cells $inst
  }

  # One row of cells in the free gap nearest the centre
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set best ""
  foreach row $rows {
    lassign $row row_index row_y x0 x1 orient
    set row_cost [expr { abs($row_y - $y) }]
    if { $row_cost > $radius } {
      continue
    }
    set left $x0
    foreach obstacle [concat [lsort -integer -index 0 [dict get $obstacles $row_index]] [list [list $x1 $x1]]] {
      lassign $obstacle o0 o1
      set gap_end [expr { min($o0, $x1) }]
      if { $gap_end - $left >= $width } {
        set start [expr { max($left, min($x - $width / 2, $gap_end - $width)) }]
        set start [expr { $x0 + (($start - $x0 + $site_width - 1) / $site_width) * $site_width }]
        if { $start + $width <= $gap_end } {
          set cost [expr { $row_cost + abs($start + $width / 2 - $x) }]
          if { $best eq "" || $cost < [lindex $best 0] } {
            set best [list $cost $row_index $row_y $start $orient]
          }
        }
      }
      set left [expr { max($left, $o1) }]
    }
  }
  if { $best eq "" } {
    utl::error FLW 544 "No free row for $prefix near its centre."
  }
  lassign $best cost row_index row_y left orient
  dict lappend obstacles $row_index [list $left [expr { $left + $width }]]
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    incr left [[$inst getMaster] getWidth]
  }
  foreach inst $cells {
    if { ![string match *_flop_* [$inst getName]] } {
      $inst setDoNotTouch 1
    }
  }
  $high_net setDoNotTouch 1
  $low_net setDoNotTouch 1
  set ::spare_cells [concat $::spare_cells $cells]
  utl::info FLW 542 "$prefix at ([format %.1f [expr { double($x) / $dbu }]], [format %.1f [expr { double($y) / $dbu }]]) um: [llength $covered] registers, flops on [lsort -unique $clocks]."
  incr cluster
}
utl::info FLW 543 "$cluster spare clusters, [llength $::spare_cells] cells, for [llength $registers] registers, the last clusters at a radius of [expr { $radius / $dbu }] um."

# Spare flops into the chains, each after the nearest flop of a chain on its clock
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set chains [dict create]
set header {}
set handle [open $chain_file]
while { [gets $handle line] >= 0 } {
  if { [string match "#*" $line] } {
    lappend header $line
    continue
  }
  lassign [regexp -all -inline {\S+} $line] chain position name
  dict lappend chains $chain $name
}
close $handle

set chain_ports [dict create]
dict for {chain names} $chains {
  set first [$block findInst [lindex $names 0]]
  dict set chain_ports $chain [[spare_clock_port [[$first findITerm CLK] getNet]] getName]
}

# Chains of a clock stay within one flop of each other: the spares are shared
# out west to east over that clock's chains, taken west to east, so that every
# chain ends one flop from the others
proc spare_mean_x { block names } {
  set sum 0
  set count 0
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst != "NULL" } {
      incr sum [[$inst getBBox] xMin]
      incr count
    }
  }
  return [expr { $count > 0 ? $sum / $count : 0 }]
}

set spare_flops [dict create]
foreach spare $::spare_cells {
  if { [string match *_flop_* [$spare getName]] } {
    set port [[spare_clock_port [[$spare findITerm CLK] getNet]] getName]
    dict lappend spare_flops $port [list $spare [[$spare getBBox] xMin]]
  }
}

set assignment {}
dict for {port flops} $spare_flops {
  set own {}
  dict for {chain names} $chains {
    if { [dict get $chain_ports $chain] eq $port } {
      lappend own [list $chain [expr { [llength $names] - 1 }] [spare_mean_x $block $names]]
    }
  }
  if { [llength $own] == 0 } {
    utl::error FLW 545 "No chain on $port for its spare flops."
  }
  set total [llength $flops]
  foreach entry $own {
    incr total [lindex $entry 1]
  }
  set base [expr { $total / [llength $own] }]
  set extra [expr { $total % [llength $own] }]
  set needs [dict create]
  foreach entry [lsort -integer -decreasing -index 1 $own] {
    set target [expr { $base + ($extra > 0 ? 1 : 0) }]
    incr extra -1
    dict set needs [lindex $entry 0] [expr { $target - [lindex $entry 1] }]
  }
  set flops [lsort -integer -index 1 $flops]
  foreach entry [lsort -integer -index 2 $own] {
    set chain [lindex $entry 0]
    set need [dict get $needs $chain]
    if { $need < 0 } {
      utl::error FLW 546 "Chain $chain is already longer than its share."
    }
    foreach flop [lrange $flops 0 [expr { $need - 1 }]] {
      lappend assignment [list [lindex $flop 0] $chain]
    }
    set flops [lrange $flops $need end]
  }
}

foreach entry $assignment {
  lassign $entry spare chain
  set spare_box [$spare getBBox]
  set names [dict get $chains $chain]
  set best ""
  set index -1
  foreach name $names {
    incr index
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      continue
    }
    set box [$inst getBBox]
    set distance [expr { abs([$box xMin] - [$spare_box xMin]) + abs([$box yMin] - [$spare_box yMin]) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $index]
    }
  }
  set index [lindex $best 1]
  set previous [$block findInst [lindex $names $index]]
  set chain_net [[$previous findITerm QN] getNet]
  set spare_net [odb::dbNet_create $block "[$spare getName]_qn"]

  # The chain's last entry is its scan_out port
  set next_name [lindex $names [expr { $index + 1 }]]
  set next [$block findInst $next_name]
  if { $next != "NULL" } {
    set next_in [$next findITerm SI]
    $next_in disconnect
    $next_in connect $spare_net
  } else {
    set out_port [$block findBTerm $next_name]
    $out_port disconnect
    $out_port connect $spare_net
  }
  [$spare findITerm SI] connect $chain_net
  [$spare findITerm QN] connect $spare_net
  dict set chains $chain [linsert $names [expr { $index + 1 }] [$spare getName]]
}

set handle [open $chain_file w]
puts $handle [join $header "\n"]
dict for {chain names} $chains {
  set position 0
  foreach name $names {
    puts $handle "$chain $position $name [expr { $position % 2 }]"
    incr position
  }
}
close $handle

# Supplies of the new cells
global_connect

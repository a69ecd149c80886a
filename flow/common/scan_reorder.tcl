# Scan chains reordered by placement and clock arrival, once the tree is built

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set hold_margin $::env(HOLD_SLACK_MARGIN)

# The flow sources this file inside a proc, so the tables and settings that
# the procs below read are kept global.

# A link costs its wire in um, plus 3 um for every ps by which its predicted
# hold slack at the fast corner falls short of 15 ps. That is the routed hold
# margin of 10 ps with room for the 1.3 to 1.6 ps (one sigma) by which routing
# moved the slack of scan links on the slice. One um of SI wire was worth
# about 1 ps of hold there.
set ::scan_link_target 15.0
set ::scan_link_weight 3.0
set ::scan_wire_hold 1.0
# Members next to a link longer than this are tried at every other place
set ::scan_long_link 10.0

# What feeds a net, through buffers and inverters: {flop inst inversions},
# {port name inversions}, or nothing
proc scan_feed { net } {
  set inversions 0
  for { set hops 0 } { $hops < 32 && $net != "NULL" } { incr hops } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN" } {
      return [list flop $inst $inversions]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match INV* $master] } {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Clock arrival at a pin, fast corner, early and late in ps
proc fast_clock_arrival { pin } {
  sta::redirect_string_begin
  report_arrival -scene fast -digits 3 $pin
  set text [sta::redirect_string_end]
  if { ![regexp {\((\S+) [\^v]\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late] } {
    utl::error FLW 610 "No clock arrival at [get_full_name $pin] in the fast corner."
  }
  return [list $clock $early $late]
}

# Chains as written
set header {}
set chains [dict create]
set handle [open $chain_file]
while { [gets $handle line] >= 0 } {
  if { [string match "#*" $line] } {
    lappend header $line
    continue
  }
  if { [string trim $line] eq "" } {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] chain position name
  dict lappend chains $chain $name
}
close $handle
if { [dict size $chains] == 0 } {
  utl::error FLW 611 "No chains in $chain_file."
}

# Chains as wired. The order is read from the netlist and only the members
# from the file, because a rerun of this step starts again from the stitched
# placement while the file was already rewritten. Each flop but the last keeps
# the net that fed its old successor (its QN, or a buffer that the placement
# repair put behind it) and feeds its new successor from it, so no long link
# lands unbuffered on a QN that also drives logic.
set wired [dict create]
set feed_net [dict create]
dict for {chain names} $chains {
  if { [lindex $names end] ne "scan_out\[$chain\]" } {
    utl::error FLW 612 "Chain $chain in $chain_file does not end at scan_out\[$chain\]."
  }
  set members [lrange $names 0 end-1]
  set next [dict create]
  set head ""
  foreach name $members {
    set inst [$block findInst $name]
    if { $inst == "NULL" || ![string match SDFH* [[$inst getMaster] getName]] } {
      utl::error FLW 613 "Chain $chain lists $name, which is no scan flop."
    }
    set net [[$inst findITerm SI] getNet]
    lassign [scan_feed $net] kind source inversions
    if { $kind eq "port" && $source eq "scan_in\[$chain\]" && $inversions == 0 } {
      set head $inst
    } elseif { $kind eq "flop" && $inversions % 2 == 0 && ![dict exists $next [$source getName]] } {
      dict set next [$source getName] $inst
      dict set feed_net [$source getName] $net
    } else {
      utl::error FLW 614 "Chain $chain: the scan input of $name is fed by [list $kind $source $inversions]."
    }
  }
  set order {}
  set inst $head
  while { $inst ne "" && [llength $order] <= [llength $members] } {
    lappend order $inst
    set name [$inst getName]
    set inst ""
    if { [dict exists $next $name] } {
      set inst [dict get $next $name]
    }
  }
  set tail_feed [scan_feed [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if { [llength $order] != [llength $members] || [lindex $tail_feed 0] ne "flop"
       || [lindex $tail_feed 1] ne [lindex $order end] } {
    utl::error FLW 615 "Chain $chain as wired does not run through its [llength $members] flops\
      from scan_in\[$chain\] to scan_out\[$chain\]."
  }
  dict set wired $chain $order
}

# Places, clock arrivals and paths up the tree
set flops {}
dict for {chain order} $wired {
  lappend flops {*}$order
}
array unset ::scan_tree
array unset ::scan_driver_arrival
array unset ::scan_credit
foreach inst $flops {
  set name [$inst getName]
  set box [$inst getBBox]
  set ::scan_x($name) [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set ::scan_y($name) [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  lassign [fast_clock_arrival [sta::db_to_sta_pin [$inst findITerm CLK]]] \
    scan_clock($name) ::scan_early($name) ::scan_late($name)

  set net [[$inst findITerm CLK] getNet]
  set ::scan_leaf($name) [$net getName]
  if { [info exists ::scan_tree($::scan_leaf($name))] } {
    continue
  }
  set path {}
  while { $net != "NULL" && [llength $path] < 64 } {
    set source ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set source $iterm
      }
    }
    if { $source eq "" } {
      break
    }
    set driver [[$source getInst] getName]
    lappend path $driver
    if { ![info exists ::scan_driver_arrival($driver)] } {
      set ::scan_driver_arrival($driver) [lrange [fast_clock_arrival [sta::db_to_sta_pin $source]] 1 2]
    }
    set net "NULL"
    foreach iterm [[$source getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        set net [$iterm getNet]
      }
    }
  }
  set ::scan_tree($::scan_leaf($name)) $path
}
dict for {name net} $feed_net {
  set box ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set box [[$iterm getInst] getBBox]
    }
  }
  set ::scan_feed_x($name) [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set ::scan_feed_y($name) [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
}

# Reconvergence credit between two leaves, at the last shared cell
proc leaf_credit { from to } {
  global scan_tree scan_driver_arrival scan_credit
  if { ![info exists scan_credit($from,$to)] } {
    set credit 0.0
    foreach driver $scan_tree($from) {
      if { [lsearch -exact $scan_tree($to) $driver] >= 0 } {
        lassign $scan_driver_arrival($driver) early late
        set credit [expr { $late - $early }]
        break
      }
    }
    set scan_credit($from,$to) $credit
  }
  return $scan_credit($from,$to)
}

# Skew as the hold check sees it
proc hold_skew { from to } {
  global scan_early scan_late scan_leaf
  return [expr { $scan_late($to) - $scan_early($from) - [leaf_credit $scan_leaf($from) $scan_leaf($to)] }]
}

# Link wire from the feed net's driver
proc link_length { from to } {
  global scan_x scan_y scan_feed_x scan_feed_y
  return [expr { abs($scan_feed_x($from) - $scan_x($to)) + abs($scan_feed_y($from) - $scan_y($to)) }]
}

# Hold slack on every scan input, fast corner
proc scan_hold_slacks { flops } {
  set pins {}
  foreach inst $flops {
    lappend pins [sta::db_to_sta_pin [$inst findITerm SI]]
  }
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay min -scenes fast -to $pins \
                      -group_path_count [expr { [llength $pins] + 1 }] -endpoint_path_count 1] {
    dict set slacks [[[sta::sta_to_db_pin [$path_end pin]] getInst] getName] [expr { [$path_end slack] / 1e-12 }]
  }
  return $slacks
}

# Late links, short scan inputs and wire of a set of chains
proc scan_chain_figures { chains slacks margin } {
  global scan_late scan_x scan_y
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set nominal 0
  set held 0
  set short 0
  set wire 0.0
  dict for {chain order} $chains {
    set names {}
    foreach inst $order {
      lappend names [$inst getName]
      if { [dict exists $slacks [$inst getName]] && [dict get $slacks [$inst getName]] < $margin } {
        incr short
      }
    }
    foreach from [lrange $names 0 end-1] to [lrange $names 1 end] {
      if { $scan_late($to) - $scan_late($from) > $margin } {
        incr nominal
      }
      if { [hold_skew $from $to] > $margin } {
        incr held
      }
      set wire [expr { $wire + abs($scan_x($from) - $scan_x($to)) + abs($scan_y($from) - $scan_y($to)) }]
    }
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] name [list [lindex $names 0] [lindex $names end]] {
      set box [[$block findBTerm $port] getBBox]
      set wire [expr { $wire + abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $scan_x($name))
                             + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $scan_y($name)) }]
    }
  }
  return [list $nominal $held $short $wire]
}

set slacks [scan_hold_slacks $flops]
set before [scan_chain_figures $wired $slacks $hold_margin]

# What each flop's link can take. That is its hold slack as wired plus the
# skew it saw, less its wire, or the median where the link is not timed.
array unset ::scan_take
set taken {}
dict for {chain order} $wired {
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    set from_name [$from getName]
    set to_name [$to getName]
    if { [dict exists $slacks $to_name] } {
      set ::scan_take($from_name) [expr { [dict get $slacks $to_name] + [hold_skew $from_name $to_name]
                                        - $::scan_wire_hold * [link_length $from_name $to_name] }]
      lappend taken $::scan_take($from_name)
    }
  }
}
set taken [lsort -real $taken]
set median_take [lindex $taken [expr { [llength $taken] / 2 }]]
dict for {name net} $feed_net {
  if { ![info exists ::scan_take($name)] } {
    set ::scan_take($name) $median_take
  }
}

proc link_cost { from to } {
  global scan_take scan_link_target scan_link_weight scan_wire_hold
  set length [link_length $from $to]
  set predicted [expr { $scan_take($from) + $scan_wire_hold * $length - [hold_skew $from $to] }]
  if { $predicted < $scan_link_target } {
    return [expr { $length + $scan_link_weight * ($scan_link_target - $predicted) }]
  }
  return $length
}

# Greedy walk from the head, then long links mended
proc scan_walk { names } {
  global scan_long_link
  set order [list [lindex $names 0]]
  set left [lrange $names 1 end-1]
  set current [lindex $names 0]
  while { [llength $left] > 0 } {
    set best -1
    set best_cost 0
    set index 0
    foreach name $left {
      set cost [link_cost $current $name]
      if { $best < 0 || $cost < $best_cost } {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    set current [lindex $left $best]
    lappend order $current
    set left [lreplace $left $best $best]
  }
  lappend order [lindex $names end]

  # Members next to long links, each moved where it costs least
  for { set pass 0 } { $pass < 5 } { incr pass } {
    set moves 0
    set index 1
    while { $index < [llength $order] - 1 } {
      set previous [lindex $order [expr { $index - 1 }]]
      set member [lindex $order $index]
      set following [lindex $order [expr { $index + 1 }]]
      if { [link_length $previous $member] <= $scan_long_link && [link_length $member $following] <= $scan_long_link } {
        incr index
        continue
      }
      set gain [expr { [link_cost $previous $member] + [link_cost $member $following]
                       - [link_cost $previous $following] }]
      set best -1
      set best_delta $gain
      for { set place 0 } { $place < [llength $order] - 1 } { incr place } {
        if { $place == $index || $place == $index - 1 } {
          continue
        }
        set from [lindex $order $place]
        set to [lindex $order [expr { $place + 1 }]]
        set delta [expr { [link_cost $from $member] + [link_cost $member $to] - [link_cost $from $to] }]
        if { $delta < $best_delta - 1e-6 } {
          set best $place
          set best_delta $delta
        }
      }
      if { $best < 0 } {
        incr index
        continue
      }
      set order [lreplace $order $index $index]
      if { $best > $index } {
        incr best -1
      }
      set order [linsert $order [expr { $best + 1 }] $member]
      incr moves
    }
    if { $moves == 0 } {
      break
    }
  }
  return $order
}

# New order, same members and ends
set planned [dict create]
dict for {chain order} $wired {
  set names {}
  foreach inst $order {
    lappend names [$inst getName]
  }
  set walk [scan_walk $names]
  if { [llength $walk] != [llength $names] || [lsort $walk] ne [lsort $names]
       || [lindex $walk 0] ne [lindex $names 0] || [lindex $walk end] ne [lindex $names end] } {
    utl::error FLW 616 "Chain $chain: the new order changes its members, length or ends."
  }
  dict set planned $chain $walk
}

# Rewire the scan inputs
set rewired 0
dict for {chain walk} $planned {
  foreach from [lrange $walk 0 end-1] to [lrange $walk 1 end] {
    set scan_in [[$block findInst $to] findITerm SI]
    set net [dict get $feed_net $from]
    if { [$scan_in getNet] ne $net } {
      $scan_in disconnect
      $scan_in connect $net
      incr rewired
    }
  }
}
estimate_parasitics -placement

# Wiring against the plan
set rewired_chains [dict create]
dict for {chain walk} $planned {
  set order {}
  foreach name $walk {
    lappend order [$block findInst $name]
  }
  lassign [scan_feed [[[lindex $order 0] findITerm SI] getNet]] kind source
  if { $kind ne "port" || $source ne "scan_in\[$chain\]" } {
    utl::error FLW 617 "Chain $chain no longer starts at scan_in\[$chain\]."
  }
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    lassign [scan_feed [[$to findITerm SI] getNet]] kind source inversions
    if { $kind ne "flop" || $source ne $from || $inversions % 2 != 0 } {
      utl::error FLW 617 "Chain $chain: [$to getName] is not fed by [$from getName]."
    }
    if { $scan_clock([$to getName]) ne $scan_clock([$from getName]) } {
      utl::error FLW 617 "Chain $chain links [$from getName] on $scan_clock([$from getName])\
        to [$to getName] on $scan_clock([$to getName])."
    }
  }
  set tail_feed [scan_feed [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if { [lindex $tail_feed 1] ne [lindex $order end] } {
    utl::error FLW 617 "Chain $chain no longer ends at scan_out\[$chain\]."
  }
  dict set rewired_chains $chain $order
}

set slacks [scan_hold_slacks $flops]
set after [scan_chain_figures $rewired_chains $slacks $hold_margin]

# Chain file again, each SDFH inverting at its QN
set temporary $chain_file.new
set handle [open $temporary w]
foreach line $header {
  puts $handle $line
}
dict for {chain order} $rewired_chains {
  set invert 0
  set position 0
  foreach inst $order {
    puts $handle "$chain $position [$inst getName] $invert"
    set invert [expr { 1 - $invert }]
    incr position
  }
  puts $handle "$chain $position scan_out\[$chain\] $invert"
}
close $handle
file rename -force $temporary $chain_file

# Before and after
lassign $before nominal_before held_before short_before wire_before
lassign $after nominal_after held_after short_after wire_after
utl::info FLW 618 "Scan reorder: [dict size $rewired_chains] chains, $rewired scan inputs rewired."
utl::info FLW 619 "Scan reorder: links with the capture clock over $hold_margin ps late at the fast corner,\
  by arrival $nominal_before before and $nominal_after after,\
  as the hold check sees it $held_before before and $held_after after."
utl::info FLW 619 "Scan reorder: SI ends under $hold_margin ps of hold slack at the fast corner,\
  $short_before before and $short_after after."
utl::info FLW 619 "Scan reorder: [format %.0f $wire_before] um of chain wire by Manhattan distance before,\
  [format %.0f $wire_after] um after."

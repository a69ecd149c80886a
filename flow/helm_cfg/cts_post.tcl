# Clock gates moved up the tree, SRAMs back on it, the trunk on M6 and M7,
# then the common repair and reports

source [file join [file dirname [info script]] clock_groups.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The tree builder balances the gated subtrees coarsely: the loader's beat,
# fill and low-half registers came 30 to 65 ps after the mean of the other
# registers, and the beat registers take axi_rdata, so they must sit in the
# port window. Each gate's clock pin moves up its own clock path to the net
# whose arrival makes up for the lateness of its registers.
proc clock_driver_net { pin } {
  set net [$pin getNet]
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return [list $net $term]
    }
  }
  return [list $net {}]
}

set plain {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { ![get_property $cell is_macro] } {
    dict set plain [get_full_name $pin] 1
  }
}
set gated {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  foreach pin [get_fanout -from [get_pins [get_full_name $gate]/GCLK] -endpoints_only] {
    dict set gated [get_full_name $pin] [get_full_name $gate]
    dict unset plain [get_full_name $pin]
  }
}
set times [lmap pin [dict keys $plain] { clock_arrival slow [get_pins $pin] }]
set target [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $gate]
  set times {}
  dict for {pin owner} $gated {
    if { $owner eq $name } {
      lappend times [clock_arrival slow [get_pins $pin]]
    }
  }
  set late [expr { [tcl::mathop::+ {*}$times] / [llength $times] - $target }]
  set clock_pin [[$block findInst $name] findITerm CLK]
  set want [expr { [clock_arrival slow [get_pins $name/CLK]] - $late }]
  set best [$clock_pin getNet]
  set best_gap [expr { abs($late) }]
  lassign [clock_driver_net $clock_pin] net driver
  while { $driver ne {} } {
    set time [clock_arrival slow [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    if { $time eq {} } {
      break
    }
    if { abs($time - $want) < $best_gap } {
      set best $net
      set best_gap [expr { abs($time - $want) }]
    }
    set input {}
    foreach term [[$driver getInst] getITerms] {
      if { [$term isInputSignal] && [$term getNet] ne "NULL" } {
        set input $term
      }
    }
    if { $input eq {} } {
      break
    }
    lassign [clock_driver_net $input] net driver
  }
  if { $best ne [$clock_pin getNet] } {
    $clock_pin disconnect
    $clock_pin connect $best
  }
  utl::info FLW 604 [format "%s: registers %.1f ps from the mean, clock from %s" $name $late [$best getName]]
}
estimate_parasitics -placement

# Leaf nets of the ungated tree, which the tree builder names after clk: those
# that reach the top's own registers
set leaf_drivers {}
foreach net [get_nets -of_objects [all_registers -clock core_clk -edge_triggered -clock_pins]] {
  if { ![string match clknet_*_clk [get_full_name $net]] } {
    continue
  }
  foreach term [[$block findNet [get_full_name $net]] getITerms] {
    if { [$term isOutputSignal] } {
      lappend leaf_drivers [$term getInst]
    }
  }
}
set leaf_drivers [lsort -unique $leaf_drivers]

# Each SRAM is clocked one stage ahead of its registers, from the net that
# feeds the leaf buffer nearest its clock pin. That stage is part of the SRAMs'
# 50 ps input hold, and the read data still lands late enough for the next
# stage. On that net the SRAM's 25 fF pin and the wire to it gave a slew of
# about 60 ps at the typical corner, so the SRAM gets a leaf buffer of its own
# beside its pin, fed one stage further up, which keeps the stage count.
set sram_buffer BUFx12f_ASAP7_75t_L
set sram_master [[ord::get_db] findMaster $sram_buffer]

proc clock_input_net { inst } {
  foreach term [$inst getITerms] {
    if { [$term isInputSignal] && [$term getNet] ne "NULL" } {
      return [$term getNet]
    }
  }
  return {}
}

foreach entry $::sram_clocks {
  lassign $entry name old_net
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best {}
  set best_distance {}
  foreach inst $leaf_drivers {
    lassign [$inst getLocation] ix iy
    set distance [expr { abs($ix - $x) + abs($iy - $y) }]
    if { $best eq {} || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  set feed [clock_input_net $best]
  set upper {}
  foreach term [$feed getITerms] {
    if { [$term isOutputSignal] } {
      set upper [clock_input_net [$term getInst]]
    }
  }
  if { $upper eq {} } {
    $pin connect $feed
    utl::info FLW 601 "$name clock from [$feed getName], ahead of [$best getName], [expr { $best_distance / $dbu }] um away."
    continue
  }
  set buffer_name "clkbuf_sram_[string map {. _} $name]"
  set buffer [odb::dbInst_create $block $sram_master $buffer_name]
  set net [odb::dbNet_create $block "clknet_sram_[string map {. _} $name]"]
  $net setSigType CLOCK
  # Beside the pin, outside the macro and its halo; the legalizer takes it to
  # the nearest free site
  set macro [[$block findInst $name] getBBox]
  set gap [expr { 3 * $dbu }]
  if { $x - [$macro xMin] < [$macro xMax] - $x } {
    set bx [expr { [$macro xMin] - $gap - [$sram_master getWidth] }]
  } else {
    set bx [expr { [$macro xMax] + $gap }]
  }
  set core [$block getCoreArea]
  set bx [expr { min(max($bx, [$core xMin]), [$core xMax] - [$sram_master getWidth]) }]
  set by [expr { min(max($y, [$core yMin]), [$core yMax] - [$sram_master getHeight]) }]
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  foreach term [$buffer getITerms] {
    if { [$term isInputSignal] } {
      $term connect $upper
    } elseif { [$term isOutputSignal] } {
      $term connect $net
    }
  }
  $pin connect $net
  utl::info FLW 601 "$name clock through $buffer_name from [$upper getName], a stage ahead of [$best getName], [expr { $best_distance / $dbu }] um away."
}
estimate_parasitics -placement

# Trunk: core clock nets of a few pins that span more than a channel take a
# rule of double spacing, and the layout tool's hook holds them to M6 and M7.
# The width stays at the default, since the width tables of M6 and M7 allow
# only 0.032 um and 0.16 um, and a double-width rule was dropped by the router.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
set trunk {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set xs {}
  foreach term [$net getITerms] {
    set box [[$term getInst] getBBox]
    lappend xs [$box xMin]
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      lappend xs [[$pin getBBox] xMin]
    }
  }
  if { [llength $xs] < 2 || [llength $xs] > 8 || [string match *apb_clk [$net getName]] } {
    continue
  }
  if { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu > 60 } {
    lappend trunk [$net getName]
  }
}
foreach name $trunk {
  assign_ndr -ndr clock_trunk -net $name
}
if { [info commands hold_trunk_layers] ne {} } {
  hold_trunk_layers $trunk
}
utl::info FLW 602 "[llength $trunk] clock trunk nets under the trunk rule: $trunk"

source [file join [file dirname [info script]] .. common cts_post.tcl]
report_clock_groups cts

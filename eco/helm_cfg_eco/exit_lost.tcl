# Release 1.1: ERROR[3], an exit lost to an abort, wired from spare cells on
# the routed base top. No cell is added, moved or resized. The spares' pins are
# joined to existing nets and to each other, and only the nets whose pins
# changed are routed again.
#
#   exit_lost_n  = NAND2(array_exit, abort_event's D)    south cluster
#   exit_lost    = NOR2(exit_lost_n, accept_exit's QN)   south cluster
#   error3_hold  = AO22(~error_clear, rst, ~wdata[3], rst)
#   error3_next_n = AOI21(ERROR[3], error3_hold, exit_lost)
#   spare flop   D = error3_next_n, so its QN is ERROR[3]
#   error_select = INV(address != 0x202)
#   bit 3 of the register value gets ERROR[3] at 0x202 by an AO22
#
# abort_event's D is take_abort with the core reset applied, so the set term
# is reset too. The flop holds the complement, which saves an inverter in the
# hold loop.

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. .. flow common routed_wires.tcl]
extracted_wires $::env(ECO_SPEF_BEFORE) $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(ECO_REPORT) w]

proc worst_path { paths } {
  set worst ""
  foreach path $paths {
    if { $worst eq "" || [get_property $path slack] < [get_property $worst slack] } {
      set worst $path
    }
  }
  return $worst
}

proc path_line { report stage label setup hold } {
  puts $report [format "%-8s %-14s setup %7.1f ps  hold %7.1f ps  to %s" $stage $label \
    [get_property $setup slack] [get_property $hold slack] [get_full_name [get_property $setup endpoint]]]
}

proc exit_path_report { report stage } {
  foreach port {array_exit array_status*} {
    path_line $report $stage $port \
      [worst_path [find_timing_paths -from [get_ports $port] -path_delay max -scenes slow -group_path_count 10]] \
      [worst_path [find_timing_paths -from [get_ports $port] -path_delay min -scenes fast -group_path_count 10]]
  }
  path_line $report $stage worst \
    [worst_path [find_timing_paths -path_delay max -scenes slow -group_path_count 10]] \
    [worst_path [find_timing_paths -path_delay min -scenes fast -group_path_count 10]]
}
exit_path_report $report before

proc instance { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error ECO 1 "No instance $name in the base."
  }
  return $inst
}

proc pin_net { name pin } {
  set net [[[instance $name] findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error ECO 2 "$name/$pin is on no net."
  }
  return $net
}

proc net_named { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    utl::error ECO 3 "No net $name in the base."
  }
  return $net
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error ECO 4 "Net [$net getName] has no driver."
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Copies of a signal behind buffers, the one whose driver is nearest a point
proc nearest_copy { net x y } {
  set best ""
  set front [list $net]
  while { [llength $front] > 0 } {
    set next {}
    foreach candidate $front {
      lassign [centre [[driver_of $candidate] getInst]] cx cy
      set distance [expr { abs($cx - $x) + abs($cy - $y) }]
      if { $best eq "" || $distance < [lindex $best 0] } {
        set best [list $distance $candidate]
      }
      foreach iterm [$candidate getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] } {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return [lindex $best 1]
}

# A spare is free while every input is on its cluster's tie nets
proc spare_free { inst } {
  set prefix [join [lrange [split [$inst getName] _] 0 1] _]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE CLK} } {
      set net [$iterm getNet]
      if { $net == "NULL" || [lsearch -exact [list ${prefix}_low ${prefix}_high] [$net getName]] < 0 } {
        return 0
      }
    }
  }
  return 1
}

proc nearest_spare { kind point } {
  lassign $point x y
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match "spare_*_${kind}_*" [$inst getName]] || ![spare_free $inst] } {
      continue
    }
    lassign [centre $inst] cx cy
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $inst]
    }
  }
  if { $best eq "" } {
    utl::error ECO 5 "No free spare $kind."
  }
  return [lindex $best 1]
}

# Nets of the base
# array_exit runs through its port buffer and hold buffers to the exit logic.
# The spares take it at the chain's end, by the first gate that reads it, so
# that the added wire is short.
set array_exit [[$block findBTerm array_exit] getNet]
while { 1 } {
  set loads [lmap iterm [$array_exit getITerms] { expr { [$iterm isInputSignal] ? [$iterm getInst] : [continue] } }]
  if { [llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[lindex $loads 0] getMaster] getName]] } {
    break
  }
  set array_exit [[[lindex $loads 0] findITerm Y] getNet]
}
set exit_logic [lindex $loads 0]
set accept_exit_n [pin_net {u_loop.accept_exit$_DFF_P_} QN]
set abort_next [pin_net {u_loop.abort_event$_DFF_P_} D]
set wdata3_n [pin_net {u_regs.wdata\[3\]$_DFFE_PP_} QN]
set error_clear_n [net_named _03537_]
set core_running [net_named _02373_]
set not_error_address [net_named _02724_]
set value3 [net_named _02830_]

# The base's structure as synthesis left it: the clear feeds bits 0 to 2, the
# running level comes from the core reset register, and bit 3 of the register
# value enters core_rdata[3]'s capture at one AO32 pin, one gate before D
foreach bit {0 1 2} {
  set flag [pin_net "u_regs.error_flags\\\[$bit\\\]\$_DFF_P_" D]
  set gate [[driver_of $flag] getInst]
  if { ![string match OA331* [[$gate getMaster] getName]] || [[$gate findITerm B2] getNet] != $error_clear_n } {
    utl::error ECO 6 "ERROR\[$bit\] is not set and cleared through _03537_."
  }
}
if { ![string match INV* [[[[driver_of $core_running] getInst] getMaster] getName]] ||
     [[[[driver_of $core_running] getInst] findITerm A] getNet] != [pin_net {core_rst_q$_DFF_P_} QN] } {
  utl::error ECO 7 "_02373_ is not the core reset register's level."
}
set capture ""
foreach iterm [$value3 getITerms] {
  if { [$iterm isInputSignal] } {
    if { $capture ne "" } {
      utl::error ECO 8 "_02830_ has more than one load."
    }
    set capture $iterm
  }
}
if { $capture eq "" || ![string match AO32* [[[$capture getInst] getMaster] getName]] } {
  utl::error ECO 9 "_02830_ does not end at an AO32."
}
set load_gate ""
foreach iterm [[[[$capture getInst] findITerm Y] getNet] getITerms] {
  if { [$iterm isInputSignal] } {
    set load_gate [$iterm getInst]
  }
}
if { [[$capture getMTerm] getName] ne "B2" || $load_gate eq "" ||
     [[$load_gate findITerm Y] getNet] != [pin_net {u_regs.core_rdata\[3\]$_DFFE_PP_} D] } {
  utl::error ECO 10 "_02830_ does not reach core_rdata\[3\] through the AO32's B2 and one more gate."
}

# Spares: the exit pair by the exit logic, the flag by the error
# register, and the read select by core_rdata[3]
set south [centre $exit_logic]
set north [centre [instance {u_regs.error_flags\[1\]$_DFF_P_}]]
set read_point [centre [$capture getInst]]

set exit_nand [nearest_spare nand2 $south]
set exit_nor [nearest_spare nor2 $south]
set flop [nearest_spare flop $north]
set hold_gate [nearest_spare ao22 $north]
set next_gate [nearest_spare aoi21 $north]
set select_inv [nearest_spare inv $read_point]
set read_gate ""
foreach inst [$block getInsts] {
  if { [string match spare_*_ao22_* [$inst getName]] && $inst != $hold_gate && [spare_free $inst] } {
    lassign [centre $inst] cx cy
    set distance [expr { abs($cx - [lindex $read_point 0]) + abs($cy - [lindex $read_point 1]) }]
    if { $read_gate eq "" || $distance < [lindex $read_gate 0] } {
      set read_gate [list $distance $inst]
    }
  }
}
set read_gate [lindex $read_gate 1]
set spares [list $exit_nand $exit_nor $flop $hold_gate $next_gate $select_inv $read_gate]

# Taken spares are logic now, so they lose their dont_touch. Nets that lose
# or gain a pin are routed again, the spares' tie nets too.
set touched {}
foreach inst $spares {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net isDoNotTouch] } {
      $net setDoNotTouch 0
    }
  }
}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE CLK} } {
      lappend touched [$iterm getNet]
      $iterm disconnect
    }
  }
}

set_thread_count $::env(ECO_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

proc join_pin { inst pin net } {
  upvar touched touched
  $net setDoNotTouch 0
  [$inst findITerm $pin] connect $net
  lappend touched $net
}
proc new_net { name } {
  upvar touched touched
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend touched $net
  return $net
}

set exit_lost_n [new_net eco_exit_lost_n]
set exit_lost [new_net eco_exit_lost]
set hold [new_net eco_error3_hold]
set next_n [new_net eco_error3_next_n]
set select [new_net eco_error_select]
set value3_new [new_net eco_value3]
set error3 [[$flop findITerm QN] getNet]
set flop_prefix [join [lrange [split [$read_gate getName] _] 0 1] _]

lassign [centre $exit_nand] x y
join_pin $exit_nand A $array_exit
join_pin $exit_nand B [nearest_copy $abort_next $x $y]
join_pin $exit_nand Y $exit_lost_n
join_pin $exit_nor A $exit_lost_n
join_pin $exit_nor B [nearest_copy $accept_exit_n $x $y]
join_pin $exit_nor Y $exit_lost

lassign [centre $hold_gate] x y
set running [nearest_copy $core_running $x $y]
join_pin $hold_gate A1 [nearest_copy $error_clear_n $x $y]
join_pin $hold_gate A2 $running
join_pin $hold_gate B1 [nearest_copy $wdata3_n $x $y]
join_pin $hold_gate B2 $running
join_pin $hold_gate Y $hold
join_pin $next_gate A1 $error3
join_pin $next_gate A2 $hold
join_pin $next_gate B $exit_lost
join_pin $next_gate Y $next_n
join_pin $flop D $next_n

lassign [centre $select_inv] x y
join_pin $select_inv A [nearest_copy $not_error_address $x $y]
join_pin $select_inv Y $select
$capture disconnect
lappend touched $value3
join_pin $read_gate A1 $select
join_pin $read_gate A2 $error3
join_pin $read_gate B1 $value3
join_pin $read_gate B2 [net_named ${flop_prefix}_high]
join_pin $read_gate Y $value3_new
[[$capture getInst] findITerm B2] connect $value3_new

set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_DRC)

puts $report "spares used:"
foreach inst $spares {
  lassign [centre $inst] x y
  puts $report [format "  %-22s %-22s (%.2f, %.2f) um" [$inst getName] [[$inst getMaster] getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
puts $report "nets routed again: [llength $touched]"
foreach net $touched {
  puts $report "  [$net getName]"
}

write_db $::env(ECO_OUT)

extracted_wires $::env(ECO_SPEF_AFTER) $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
exit_path_report $report after
path_line $report after "ERROR\[3\] D" \
  [worst_path [find_timing_paths -to [get_pins [$flop getName]/D] -path_delay max -scenes slow]] \
  [worst_path [find_timing_paths -to [get_pins [$flop getName]/D] -path_delay min -scenes fast]]
path_line $report after "core_rdata\[3\]" \
  [worst_path [find_timing_paths -to [get_pins {u_regs.core_rdata\[3\]$_DFFE_PP_/D}] -path_delay max -scenes slow]] \
  [worst_path [find_timing_paths -to [get_pins {u_regs.core_rdata\[3\]$_DFFE_PP_/D}] -path_delay min -scenes fast]]
close $report

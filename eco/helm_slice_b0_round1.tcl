# B0 round 1 on the routed slice: threshold swaps on the paths that miss setup
# at the B0 period. A swap keeps the cell's footprint and pins, so no cell
# moves and no wire is routed again.

# Libraries at both corners, every Vt
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
# The SLVT views were read before their LEF, which left them under dont_use
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Routed wires as sign-off extracts them, at the B0 period
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. flow common routed_wires.tcl]
extracted_wires $::env(ECO_SPEF) $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] helm_slice_b0_common.tcl]
set report [open $::env(ECO_REPORT) w]
report_round $report before

# Swaps. Setup is taken to the 8 ps that the routed flow keeps in hand. Hold
# stays at 9 ps or more, since flat timing of the top reads hold inside the
# slice 4 to 6 ps worse than the slice alone.
set setup_margin 8.0
set hold_margin 9.0
set swaps {}
set stuck {}
for { set pass 1 } { $pass <= 20 } { incr pass } {
  # Paths are taken by name before any swap, since a swap retimes them
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $setup_margin] {
    lappend paths [lmap pin [[$path_end path] pins] { get_full_name $pin }]
  }
  set changed 0
  foreach names $paths {
    set end_name [lindex $names 0]
    set end_pin [get_pins -quiet $end_name]
    if { $end_pin eq {} } {
      set end_pin [get_ports $end_name]
    }
    if { $end_name in $stuck || [get_property $end_pin slack_max] >= $setup_margin } {
      continue
    }
    set best [faster_swap $names $end_pin $hold_margin]
    if { $best eq {} } {
      lappend stuck $end_name
      continue
    }
    lassign $best inst_name old_master new_master gain
    replace_cell [get_cells $inst_name] $new_master
    lappend swaps [list $inst_name $old_master $new_master $end_name [format %.2f $gain]]
    set changed 1
  }
  if { !$changed } {
    break
  }
}

report_round $report after
puts $report "\nswaps [llength $swaps], cells touched [llength [lsort -unique [lmap swap $swaps { lindex $swap 0 }]]]"
foreach swap $swaps {
  puts $report [format "  %-40s %-26s -> %-26s at %s (+%s ps)" {*}$swap]
}
puts $report "\nends left under the setup margin: [llength $stuck]"
foreach name $stuck {
  puts $report "  $name"
}
close $report

write_db $::env(ECO_OUT)

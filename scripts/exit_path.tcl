# Setup slack of the exit loop, array_exit to u_loop.local_valid, on the
# routed top at the slow corner, with the slices' views of the stepping

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set ends [get_pins -quiet {u_loop.local_valid$_DFF_P_/D}]
if { [llength $ends] != 1 } {
  puts "FAIL exit_path: no u_loop.local_valid register"
  exit 1
}
set paths [find_timing_paths -path_delay max -from [get_ports array_exit] -to $ends]
if { [llength $paths] == 0 } {
  puts "FAIL exit_path: no timed path from array_exit to u_loop.local_valid"
  exit 1
}
set slack [get_property [lindex $paths 0] slack]
puts [format "exit_path %s: array_exit to u_loop.local_valid, setup %+.1f ps at %s ps" \
  $::env(CHECK_STEPPING) $slack $::env(CORE_PERIOD_PS)]
report_checks -path_delay max -from [get_ports array_exit] -to $ends -format full

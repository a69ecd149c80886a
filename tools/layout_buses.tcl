# laypnr: the nets between the top and the slices run over the slices on M6
# and M7, so the placement's estimates and repairs price them there. Buffers
# that repairs put on these nets pass the layers on. A distribution net that
# also reaches the slices (scan enable, before the repeaters) stays free.
set bus_nets {}
foreach net [get_nets -quiet -of_objects [get_pins -quiet {u_slice*/issue_* u_slice*/fill_* u_slice*/rst_n
    u_slice*/scan_* bus_repeater*/Y}]] {
  if { [llength [get_pins -of_objects $net]] <= 16 } {
    lappend bus_nets $net
  }
}
set_net_routing -layers M6-M7 $bus_nets
utl::info FLW 560 "[llength $bus_nets] nets to and from the slices held to M6 and M7."

source [file join [file dirname [info script]] layout_ports.tcl]

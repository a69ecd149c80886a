# laypnr: the issue and fill buses run over the slices on M6 and M7, so the
# placement's estimates and repairs price them there. Buffers that repairs put
# on these nets pass the layers on.
set bus_nets [get_nets -of_objects [get_pins {u_slice*/issue_* u_slice*/fill_*}]]
set_net_routing -layers M6-M7 $bus_nets
utl::info FLW 560 "[llength $bus_nets] issue and fill nets held to M6 and M7."

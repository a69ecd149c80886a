# laypnr, before the top's global route: port buffers kept through the repairs
# on the routed estimates, then the level's own script
source [file join [file dirname [info script]] layout_ports.tcl]
source [file join [file dirname $::env(DESIGN_CONFIG)] global_route_pre.tcl]

# laypnr, before the top's clock tree: port buffers kept through the repairs
# after the tree, which had taken the one on axi_rresp[1]; no cures against switching neighbours,
# which no check asks for (left on, they strung thousands of BUFx2 along the
# nets over the slices, 700 ps on one output path), and the clock trunk held
# to M6 and M7 once the level's script has picked it.
set_signoff_parts -noise_cures 0

proc hold_trunk_layers { nets } {
  set_net_routing -layers M6-M7 [get_nets $nets]
}

source [file join [file dirname [info script]] layout_ports.tcl]
source [file join [file dirname $::env(DESIGN_CONFIG)] cts_pre.tcl]

# Clock wires priced as M5, stronger clock gates, no placement regions, SRAMs
# off the tree

source [file join [file dirname [info script]] .. common cts_pre.tcl]

# Synthesis left the six clock gates at ICGx1, whose 217 ps edge into the
# gated subtrees put those registers 65 to 120 ps behind the rest. The gates
# are on the dont-use list, so they are sized here by hand.
foreach gate [get_cells -quiet -filter "ref_name == ICGx1_ASAP7_75t_R" *] {
  replace_cell $gate ICGx4_ASAP7_75t_R
}

# The placement regions act as fences: the legalizer keeps every cell outside
# their groups out of them, so the tree's buffers piled up in the two pockets
# beside the descriptor table, up to 100 um from their registers. They are
# dropped here, once placement has used them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The tree builder would hang the three SRAMs on the slices' early macro tree,
# hundreds of picoseconds ahead of the registers that feed them. Their clock
# pins are taken off here and joined to the register tree in cts_post.tcl.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match fakeram_256x* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 600 "[llength $::sram_clocks] SRAM clock pins held off the tree."

# From the tree on, the repairs size and buffer but rebuild no logic: a
# rebuilt cone after the tree took the buffer of axi_rresp[1] into an AND2,
# and every port keeps a buffer of its own.
set ::env(SKIP_PIN_SWAP) 1

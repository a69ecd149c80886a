# Top grid: M1/M2 rails and M5 straps for the top's own cells, an M8/M9 mesh
# whose M9 straps are the block's supply pins, via stacks down to the slices'
# M5 straps and to the SRAMs' M4 pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The first M8 pair lies 5.4 um above the core edge, so that a VSS strap
# crosses the south end of the slices and a VDD strap their north end. At
# 2.16 um the lowest VSS strap fell short of the slices, whose VSS straps then
# hung 19 um below their first via stack.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Cut pitches keep the V6 and V8 cuts of the stacks at the deck's spacing.
# The M5 to M8 stacks are held to eight rows, because a stack as tall as the
# 1.6 um M8 strap leaves M6 pads 1.5 um high, and the deck allows M6 0.64 um
# across its direction. Eight rows give 0.6 um pads, and the M7 pad then also
# encloses the end V7 cuts by 11 nm.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: their M5 straps meet the M8 straps above them
define_pdn_grid -name slices -macro -cells helm_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

# SRAMs: supply pins across the macro on M4
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid srams -layers {M4 M5}

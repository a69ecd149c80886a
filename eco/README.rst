ECO rounds
==========

B0 runs the core clock at 983.04 MHz (1,017.25 ps) instead of A0's 945 MHz.
We reach it by timing ECO rounds on A0's routed slice, so the RTL, the
constraints and the layout scripts of A0 stay as they are, and make still
rebuilds A0 from them. Each round is a script of OpenROAD commands that reads
the database before it and writes its own. The first round reads
build/layout/helm_slice/results/asap7/helm_slice/base/6_final.odb.

A round may resize cells, swap their Vt, add buffers and move cells, and may
resize clock buffers. It may not rebuild the clock tree, add flops, or change
pins, macros or the outline. All rounds together add, move or change at most
3% of a level's instances (macros and logic cells, taps and fill aside).

Rounds by level
---------------

Setup is at the slow corner at the B0 period, on wires extracted as sign-off
extracts them. Instances are counted apart by what a round did to them. The
limit is 3% of a level's instances. Release 1.1's base holds 13,286 in the
slice (13,278 cells and 8 SRAMs, the spares included), so the limit is 398,
and 21,570 at the top (21,563 cells and 7 macros), so the limit is 647.

=======  =====  =======  ================  ==========  =====  =====  ================  ===========  ==========
release  level  round    setup WNS         setup TNS   added  moved  resized/swapped   total        SLVT share
=======  =====  =======  ================  ==========  =====  =====  ================  ===========  ==========
1.0      slice  A0 DB    -2.7 ps           -27.0 ps    -      -      -                 -            0%
1.0      slice  round 1  +8.0 ps           0           0      0      90 (RVT to LVT)   90 (0.68%)   0%
1.0      top    A0 DB    met, no round     0           0      0      0                 0            0%
1.1      slice  A0 DB    -3.4 ps           -33.7 ps    -      -      -                 -            0%
1.1      slice  round 1  +4.5 ps           0           0      0      104 (RVT to LVT)  104 (0.78%)  0%
1.1      top    A0 DB    met, no round     0           0      0      0                 0            0%
=======  =====  =======  ================  ==========  =====  =====  ================  ===========  ==========

Release 1.1 rebuilt the slice with its spare cells, so its round ran again on
the new base with the same script and bar. It ended at +4.5 ps, with two
ends (``fill_data_q[130]`` and ``fill_data_q[117]``) left under its 8 ps
target, where no swap gained setup without taking hold under its margin. The top needs no round at either release:
timed at the B0 period against the slice's B0 views, its A0 database meets
setup with margin (runs P13 and P15), so its B0 layout is A0's, streamed with
the B0 slice's GDS. Flat timing at B0 reads the B0 slice in all four
placements.

Slice rounds
------------

==========================  ==================================================
file                        what it does
==========================  ==================================================
helm_slice_b0_round1.tcl    Vt swaps on every path under 8 ps of setup slack
                            at the B0 period, with hold kept at 9 ps or more
helm_slice_b0_common.tcl    slack and Vt counts of a round, the swap search
==========================  ==================================================

The swap search walks each failing path, tries the next faster Vt of every
cell on it (RVT to LVT, LVT to SLVT), and keeps the swap that gains the most
setup at the path's end without taking the worst hold slack under the margin.
Flops and clock gates keep their Vt, so the clock tree and its sinks do not
change. A swap keeps the cell's footprint and pin shapes, so no cell moves and
no wire is routed again. A round that resizes or adds cells must instead lock
the unchanged cells around detailed placement and route the touched nets
again.

Each round reports setup and hold at both corners before and after, the Vt
counts with the SLVT share, and every swap with the end it was made for, in
build/eco/helm_slice_b0/roundN.txt.

Build
-----

``make eco-helm_slice-b0`` runs the rounds and writes B0's DEF and GDS
(build/eco/helm_slice_b0/final.def and final.gds), its timing at both corners
and its picture, and proves each round's netlist equal to A0's. ``make
eco-helm_slice-b0-views`` writes the slow, typical and fast Liberty views and
the LEF that the top uses at B0. The sign-off configuration is
signoff/helm_slice_b0.toml, whose [frozen] table holds the result to A0's DEF.

Function change of release 1.1
------------------------------

Release 1.1 adds ``ERROR[3]``, an exit lost to an abort, to the top. The
design had taped out, so the change is made in metal only, on the routed
database of release 1.1's base, which carries spare cells for it (see the
plan). The RTL, model and bench of the base stay as they are. The change to
each is a patch in helm_cfg_eco/, which ``make eco-function`` applies to a
copy under build/eco/helm_cfg_eco/source. Synthesis of that copy gives the
golden netlist (``make eco-helm_cfg-synth``), and the sign-off command proves
the changed layout equal to it.

==========================  ==================================================
file                        what it is
==========================  ==================================================
helm_cfg_eco/rtl.patch      the RTL change: ``exit_lost`` in the loop
                            controller, ``ERROR[3]`` in the core registers
helm_cfg_eco/bench.patch    the reference model and testbench change,
                            ``+test=exit_lost`` and the read assertion
helm_cfg_eco/exit_lost.tcl  the metal-only ECO on the routed base top
==========================  ==================================================

The ECO takes six gates and a flop from three clusters and joins them to
existing nets:

=================  ========  ==============================================
cell               cluster   function
=================  ========  ==============================================
NAND2x1            south     ``array_exit`` with ``abort_event``'s D
                             (``take_abort`` with the core reset applied)
NOR2x1             south     and ``accept_exit``: the lost exit
AO22x1             north     clear term: (not clear or not ``wdata[3]``)
                             with the core running
AOI21x1            north     next state, inverted: lost exit, or hold
SDFHx1             north     ``ERROR[3]``, stored inverted, so its QN is the
                             flag
INVx1              north     0x202 select from the existing decode
AO22x1             north     bit 3 of the register value, the flag at 0x202
=================  ========  ==============================================

Each taken spare is taken only if every input is still on its cluster's tie
nets, and the script checks the base's structure before it changes anything
(the clear decode that feeds bits 0 to 2, the core reset register behind the
running level, and the AO32 where bit 3 of the register value enters
``core_rdata[3]``). The spares' input pins leave the tie nets, and every net
whose pins changed loses its wires and is routed again: global routing
incremental, then detailed routing. No cell is added, moved or resized, so the
base layers are the base's. The spare flop was a clock tree sink and in a scan
chain from the start, so the tree and the chains do not change.

``array_exit`` gains a load on the one-cycle exit loop. The ECO takes it at
the end of its port and hold buffer chain, by the first gate that reads it,
and the NAND2 comes from the cluster nearest that gate, 10 um away. Setup
from ``array_exit`` goes from +164.2 to +152.4 ps at A0 on the ECO's own
extraction, and the new flag's D has +155.4 ps of setup and +23.5 ps of hold
(run P15). The sign-off figures of both steppings are in the P15 record.

``make eco-helm_cfg`` writes the changed top's DEF, GDS and picture under
build/eco/helm_cfg_eco, and ``make eco-helm_cfg-eco-b0`` streams its B0
layout with the B0 slice. Their sign-off configurations are
signoff/helm_cfg_eco.toml and signoff/helm_cfg_eco_b0.toml, whose [frozen]
tables hold the result to the base's DEF: base layers, ports, pins, pin order,
outline and clock tree.

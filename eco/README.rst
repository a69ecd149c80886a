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
Release 1.2 holds 12,013 in the slice (limit 360) and 14,884 at the top
(14,877 cells and 7 macros, limit 446). Release 1.2's first candidate (run
P16) gave 14,737 and 442 here, an earlier trial's count: its top held
14,955.

=======  =====  =======  ================  ==========  =====  =====  ================  ===========  ==========
release  level  round    setup WNS         setup TNS   added  moved  resized/swapped   total        SLVT share
=======  =====  =======  ================  ==========  =====  =====  ================  ===========  ==========
1.0      slice  A0 DB    -2.7 ps           -27.0 ps    -      -      -                 -            0%
1.0      slice  round 1  +8.0 ps           0           0      0      90 (RVT to LVT)   90 (0.68%)   0%
1.0      top    A0 DB    met, no round     0           0      0      0                 0            0%
1.1      slice  A0 DB    -3.4 ps           -33.7 ps    -      -      -                 -            0%
1.1      slice  round 1  +4.5 ps           0           0      0      104 (RVT to LVT)  104 (0.78%)  0%
1.1      top    A0 DB    met, no round     0           0      0      0                 0            0%
1.2      slice  A0 DB    -2.2 ps           -11.8 ps    -      -      -                 -            0%
1.2      slice  round 1  +6.5 ps           0           0      0      47 (RVT to LVT)   47 (0.39%)   0%
1.2      top    A0 DB    met, no round     0           0      0      0                 0            0%
1.3      slice  round 1  release 1.2's     0           0      0      47 (RVT to LVT)   47 (0.39%)   0%
1.3      top    A0 DB    met, no round     0           0      0      0                 0            0%
=======  =====  =======  ================  ==========  =====  =====  ================  ===========  ==========

Release 1.3 keeps release 1.2's slice and its B0 round byte for byte. Its top
is laid out again in all layers (15,072 cells and 7 macros, limit 452), and it
meets B0 with no round: +77.6 ps of setup at 1,017.25 ps (run P20).

Release 1.1 rebuilt the slice with its spare cells, so its round ran again on
the new base with the same script and bar. It ended at +4.5 ps, with two
ends (``fill_data_q[130]`` and ``fill_data_q[117]``) left under its 8 ps
target, where no swap gained setup without taking hold under its margin.
Release 1.2's round ran on its new base with the same script and bar. Most of
its 47 swaps are the input delay cells of the fill and issue buses, which the
round takes to LVT where their bit has hold to spare, and it left one end
(``fill_data_q[70]``) under its 8 ps target. The top needs no round at any release:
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

Metal-only change of review row R26
-----------------------------------

Review row R26 was first fixed in metal only, on the routed database of
release 1.2's top, from eleven spare gates (run P18). That change was signed
off but never released. The top is now laid out again in all layers from
rtl/, which carries the R26 change with the mends of review rows R31 and R35
to R37, so the metal-only change is no longer built. Its patches and script
stay in helm_cfg_r26/, and they run at commit 2dbf4d0, where ``make
eco-function``, ``make eco-helm_cfg`` and ``make eco-helm_cfg-eco-b0`` build
it on release 1.2's top and signoff/helm_cfg_r26.toml and
signoff/helm_cfg_r26_b0.toml sign it off. At this commit the patches no
longer apply, since rtl/, tb/ and model/ already hold them.

==============================  ==============================================
file                            what it is
==============================  ==============================================
helm_cfg_r26/rtl.patch          the RTL change on release 1.2: the APB side's
                                request state, on ``core_up`` low, goes to
                                ``PEND`` with the request low and the count
                                cleared
helm_cfg_r26/bench.patch        the reference model and testbench change on
                                release 1.2, ``+test=reset_ready``
helm_cfg_r26/request_retry.tcl  the metal-only ECO on release 1.2's routed top
helm_cfg_r26/release-1.2.*      digests of release 1.2's layouts, which the
                                base had to match before the ECO ran
==============================  ==============================================

The ECO gated the next state of five registers of the APB side with the case
(a request out, ``core_up`` low, outside the APB reset), took eleven spare
gates from the two clusters beside the APB side, and routed the 23 nets whose
pins changed again, with no cell added, moved or resized. The record of run
P18 lists the spares and the nets.

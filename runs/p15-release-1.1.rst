P15: release 1.1, ERROR[3] by a metal-only ECO
===============================================

Release 1.1 adds ``ERROR[3]``, an exit lost to an abort, on the base of run
P14, in metal only. The change to the RTL, model and bench is a pair of
patches in eco/helm_cfg_eco. Synthesis of the patched RTL gives the golden
netlist, and eco/helm_cfg_eco/exit_lost.tcl makes the change on the routed
base top.

The release run built commit 5dbaa9b from a clean clone with an empty build
folder, with the steps of ``make signoff``: ``make layouts`` (both levels to
GDS, their views, the slice's B0 round and its proof, the patches, the
synthesis of the patched RTL, the ECO and the streams of the changed top at
A0 and B0), the sign-off command with ``--record`` on the four final
configurations, the slices two at a time and then the tops two at a time, and
``make -k checks checks-flat-timing-b0 checks-spares``. It started at 18:20
and ended at 20:07, 107 minutes on 15 cores that other runs shared, and every
step exited 0. Every layout equals the one built in the working tree: the DEFs
of both levels, of the slice's B0 round and of the changed top are the same
files byte for byte.

The ECO
-------

The script first checks the base's structure: that the ``ERROR`` clear decode
(``_03537_``) feeds bits 0 to 2, that ``_02373_`` is the core reset
register's level, and that bit 3 of the register value (``_02830_``) enters
``core_rdata[3]`` at one AO32 pin. It then takes free spares, nearest first:

=====================  =====================  ==================  ==============================
spare                  cell                   place (um)          joined to
=====================  =====================  ==================  ==============================
``spare_05_nand2_0``   NAND2x1_ASAP7_75t_L    1103.00, 25.11      ``array_exit`` after its hold
                                                                  buffers, ``abort_event``'s D
``spare_05_nor2_0``    NOR2x1_ASAP7_75t_L     1103.65, 25.11      the NAND2, ``accept_exit``'s QN
``spare_18_flop_1``    SDFHx1_ASAP7_75t_L     1125.68, 113.40     D from the AOI21; its QN is
                                                                  ``ERROR[3]``
``spare_01_ao22_0``    AO22x1_ASAP7_75t_L     1125.52, 113.13     the clear decode, ``wdata[3]``'s
                                                                  QN, the core reset level twice
``spare_18_aoi21_0``   AOI21x1_ASAP7_75t_L    1128.65, 113.40     ``ERROR[3]``, the AO22, the NOR2
``spare_01_inv_0``     INVx1_ASAP7_75t_L      1124.33, 113.13     the 0x202 decode
``spare_18_ao22_0``    AO22x1_ASAP7_75t_L     1129.52, 113.40     the select, ``ERROR[3]``, bit 3
                                                                  of the register value, tie high
=====================  =====================  ==================  ==============================

Places are the cells' lower left corners. The south cluster (05) stands by
the loop controller and the north ones (01, 18) by the core registers.

``array_exit`` is taken at the end of its port and hold buffer chain, where
it meets the exit logic. A first version used the NAND2 of the cluster
nearest the port buffer, 13 um from that net's driver, and cost the exit
path 15.6 ps of setup. With the NAND2 of the cluster nearest the first gate
that reads ``array_exit``, 10 um away, the loss is 11.8 ps. The wires of 21
nets whose pins changed were destroyed, and the router routed them again
(global routing incremental, then detailed routing of the whole top, with 0
violations). The sign-off's frozen check counts 22 nets
routed again, one more than the script touched.

=========================  =============  =============  ==================
path (ECO's extraction)    before, A0     after, A0      after, B0
=========================  =============  =============  ==================
from ``array_exit``        +164.2 ps      +152.4 ps      +126.0 ps (+137.7
                                                         before)
from ``array_status``      +133.1 ps      +132.4 ps      +106.0 ps (+106.6
                                                         before)
hold from ``array_exit``   +27.3 ps       +23.5 ps       +23.5 ps
``ERROR[3]`` D             -              +155.4 ps,     -
                                          hold +23.5 ps
``core_rdata[3]`` D        -              +303.3 ps,     -
                                          hold +49.7 ps
=========================  =============  =============  ==================

The exit paths end at ``u_loop.local_valid`` (from ``array_exit``) and
``u_loop.accept_exit`` (from ``array_status``), as before the change.

Frozen check
------------

The sign-off's frozen check compares the changed top with the base's DEF.

::

    frozen base_layers pass 0 changes
    frozen ports pass 0 changes
    frozen pins pass 0 changes
    frozen pin_order pass 0 changes
    frozen outline pass 0 changes
    frozen clock_tree pass 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=22

Its equivalence check proves the changed netlist equal to the synthesis of
the patched RTL (5,222 of 5,222 outputs, 1,383 of 1,383 registers' next
states, 1,350 of 1,350 clocks and resets), and its RTL check proves it equal
to the patched RTL. The spare-cell check finds the seven spares taken and
every other spare still tied.

Verdicts
--------

::

    SIGNOFF PASS helm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS helm_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS helm_cfg_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS helm_cfg_eco_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures were then committed (commit 6fc7e64), and from that state the
release bars ran on all four configurations at once, each in a folder of its
own, as ``make release`` runs them one after the other:

::

    SIGNOFF PASS helm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS helm_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS helm_cfg_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS helm_cfg_eco_b0: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff HANDOFF_RUN=P15`` then gathered 27 files for A0 and 30 for
B0 from a checkout with no uncommitted change (commit 73ad911, the figures'
commit with a fix of the hand-off's own notes). The first hand-off, at commit
6fc7e64, wrote the note on the slice's B0 rounds into the A0 folder too, and
was made again.

Every project check passed: scan shift through all chains, four-state reset,
reset pipeline, counter, clock gates, SLVT share, utilization, port-register
skew, clock tree, spacing under the non-default rules, flat timing at A0 and
B0, and the spare cells. The four-state reset check was also run on the
patched RTL and passed. The clock gate, counter and reset netlist checks ran
on the frozen RTL and its synthesis, which the change does not reach (it adds
no clock gate and no counter).

Figures
-------

The slice's layout is run P14's, so its figures are P14's. The top's are:

=======================  ==========  ==========  ===================
figure                   top A0      top B0      base (P14)
=======================  ==========  ==========  ===================
setup, SS                +83.1 ps    +62.7 ps    +83.1, +62.7 ps
hold, FF                 +9.6 ps     +9.6 ps     +9.6 ps
static drop (e)          1.29%       1.32%       1.29%, 1.32%
worst signal slew, SS    286.9 ps    286.9 ps    286.9 ps
clock slew, TT           15.8 ps     15.8 ps     15.8 ps
port-register skew, SS   21.1 ps     21.1 ps     21.2 ps
workload power (e)       221.0 mW    225.5 mW    221.0, 225.5 mW
wire                     478,382 um  478,382 um  478,168 um
flat timing, func        +78.0 ps,   +57.6 ps,   the same
                         +9.6 ps     +9.6 ps
mutants                  93.3%,      93.3%,      93.3%, 100% at
                         100%        100%        release 1.0
coverage, lines and      99.4%,      99.4%,      99.4%, 98.9% at
branches                 98.9%       98.9%       release 1.0
=======================  ==========  ==========  ===================

The worst setup path runs from ``axi_arready`` into the loader, and the worst
hold path is a scan input from a spare flop (``spare_07_flop_1``) into the
loader's ``fill_part[1]``, at both steppings; neither touches the change. The
change adds 214 um of wire.

DRC windows
-----------

Every configuration's DRC draws ran on layouts with the release's geometry:
the sign-off run's own and the release bars' (one draw of windows, taken
twice), and further seeds on the same DEFs, whose GDS KLayout found to hold
the same geometry as the release build's. All draws were clean beyond the
stock rule classes. ``scripts/drc_windows.py`` counts the distinct windows:

=====================  =====================  =================  ==========
configuration          draws                  distinct windows   release
                                                                 1.0
=====================  =====================  =================  ==========
helm_slice             sign-off, seeds 1-4    140 of 324         123
helm_slice_b0          sign-off, seeds 1-4    140 of 324         123
helm_cfg_eco           sign-off, seeds 1-4    741 of 1,534       556
helm_cfg_eco_b0        sign-off, seeds 1-4    741 of 1,534       556
=====================  =====================  =================  ==========

Every configuration got five draws. A top draw took 55 to 100 minutes beside
the release runs and 29 to 31 minutes after them, two at a time. The windows
not drawn were not checked.

.. image:: p15-helm_cfg-route.png
   :width: 700

.. image:: p15-helm_cfg-east.png
   :width: 700

The east end of the changed top: the loop controller at the south edge by
``array_exit``, the APB side and the core registers at the north.

Not checked: the project's scan shift check reads the placed netlists, which
the ECO did not reach (it rewired no scan pin, and the taken spare flop
shifts in its chain as placed).

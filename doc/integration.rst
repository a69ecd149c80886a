Helmsmana-CFG integration
=========================

Helmsmana-CFG is a long, low block: four copies of the hardened slice
(``helm_slice``) in a row from west to east, the top's own region at the east
end, and strips of port buffers along the north and south edges. In the core it
sits between the functional-unit array to its south and the data-memory block
to its north, with the VLIW front end, the AXI interconnect and the APB bridge
to its east. This note is for the team that places it, and for whoever places
the slice again. Each figure names the run it comes from. Release 1.2 (run
P17) signs off both levels at both steppings, and the sections Release 1.1
and Release 1.2 at the end say what changed since release 1.0 (run P13). Runs P1 to P10 were
laid out with channels of 10.368 um, and run P11 was the first with the
9.936 um channels described below.

Floorplan
---------

The four slices are placed by name, ``u_slice0`` at the west end for quadrant
0, all in the same orientation (R0), and none is mirrored. Each slice's east
edge, which holds its clock, reset, issue, fill and scan pins, therefore faces
the channel to its east, and the channel east of ``u_slice3`` opens onto the
top's region. Slices sit on a 0.432 um grid in x and a 2.16 um grid in y, so
that their pins fall on the top's M3, M4 and M5 tracks and their edges on the
rows. Slice ``q`` stands q x 271.728 um east of the core's west edge, on the
south strip.

==============================  ======================  ==================================
item                            size                    note
==============================  ======================  ==================================
slice outline (abstract)        261.792 x 114.480 um    core 260.928 x 110.160 um, the
                                                        same at A0 and B0
channel east of each slice      9.936 um                23 steps of 0.432 um, at most
                                                        10 um by the requirement
slice pitch                     271.728 um
top's region, east end          89.856 um wide
port buffer strips              4.32 um                 north and south
top core                        1,176.768 x 123.120 um  1,178.5 um wide in run P10
top outline                     1,177.632 x 127.440 um  margins of 0.432 um east and west,
                                                        2.16 um north and south
==============================  ======================  ==================================

The channels hold the slice's pin access on its east edge and the top's
repeaters for the issue and fill buses and the clock trunk. In the top's
region the loop controller stands at the south edge by ``array_exit``, the
loader and its two fill buffers at the east edge by the AXI pins, the
descriptor table between them and the slices, and the APB logic at the north.

The top's pins mirror the slices' own. ``cfg_word`` (M3) and ``ldst_out`` (M5)
leave on the south edge directly below the matching slice pins, 1,024 and 256
bits under each slice in quadrant order, and ``ldst_in`` (M5) enters on the
north edge above them. ``array_exit`` and ``array_status`` enter on the south
edge under the top's region. Everything else (``vliw_*``, ``axi_*``,
``apb_*``, clocks, resets and test ports) is on the east edge on M4. The
hand-off carries both levels' pin order files.

Layers over the slices
----------------------

The slice keeps its signals and its grid on M1 to M5, and its abstract blocks
those layers over its whole outline. Everything above belongs to the top.

=======  ====================================  ==============================================
layer    slice                                 top, over the slices
=======  ====================================  ==============================================
M1, M2   signals, supply rails                 none
M3, M4   signals, east and south pins          none
M5       signals, supply straps, ``ldst``      none
         pins
M6       free                                  issue and fill buses (one 273 um hop across
                                               each slice between channel repeaters, each
                                               net at a height of its own with a free track
                                               on either side) and the clock trunk
M7       free                                  signals and clock trunk
M8       free                                  grid, horizontal straps
M9       free                                  grid, vertical straps, the block's supply pins
=======  ====================================  ==============================================

The via stacks from the slices' M5 straps to the top's M8 straps also place
pads on M6 and M7. They are held to eight rows of cuts, so an M6 pad is 0.6 um
tall, within the 0.64 um that the deck allows (run P10).

Supplies
--------

Each level has one supply pair, VDD and VSS, and each SRAM's M4 supply pins
are joined to its level's M5 straps.

=======  ============================================  ============================================
level    supply pins                                   how the level above joins them
=======  ============================================  ============================================
slice    M5 straps, 0.12 um wide, a VDD and VSS pair   a via stack from each M5 strap to every M8
         every 5.4 um, across the whole height         strap that crosses it, at most eight rows
                                                       of cuts
top      M9 straps, 1.6 um wide, a pair every          the core's grid lands on the M9 straps,
         21.6 um from 5.4 um, to the die edge          which reach the die edge
=======  ============================================  ============================================

The top's M8 straps have the same pitch, and the first pair lies 5.4 um above
the core edge, so a VSS strap crosses the south end of the slices and a VDD
strap their north end. Static drop is budgeted at 1.5% inside each level, 3%
in all, so the core's grid must keep its own drop at the M9 straps within what
is left of the core's budget. For the analysis each slice SRAM draws 3 mW and
each top SRAM 2 mW on top of its Liberty power (Helmsmana-CFG plan, section
Power).

===========================  =================  ================  ============
figure                       A0                 B0                run
===========================  =================  ================  ============
slice, static drop           0.51% (VSS)        0.53% (VSS)       P12
slice, workload power        49.7 mW            50.7 mW           P12
top, static drop             1.29% VDD,         1.32% VDD,        P12
                             1.09% VSS          1.12% VSS
top, workload power          221.2 mW           225.7 mW          P12
===========================  =================  ================  ============

The top's figure is the whole block. Its sign-off report counts each
``helm_slice`` with the power of the slice's own run (49.74 mW in release
1.0), so the top's figure holds the four slices, the top's three SRAMs and the
top's own cells, and must not be added to the slices'. In release 1.0 (run
P13) the parts are:

=================  =========  ==================================================
part               power      what it includes
=================  =========  ==================================================
slice              49.74 mW   its eight SRAMs (45.45 mW, Liberty power and 3 mW
                              each) and its own cells (4.29 mW, of which hold
                              buffers 0.28 mW)
top, slices        198.96 mW  four slices at 49.74 mW
top, SRAMs         14.13 mW   Liberty power (8.13 mW) and 2 mW each
top, own cells     8.12 mW    clock 1.17 mW, sequential 1.13 mW and
                              combinational 5.82 mW, of which hold buffers
                              2.30 mW
top, whole block   221.21 mW  213.09 mW of macros and 8.12 mW of cells
=================  =========  ==================================================

The macro and cell totals are those of each run's sign-off report. The hold
buffers' share is the per-instance power table of the same run summed over
the cells that the buffer census counts as hold buffers (9,724 at the top and
2,183 in the slice, those named hold and the HB1 delay cells). All of these
rest on the SRAMs' typical views and are estimates. Release 1.1's figures
(run P15) are made up the same way: 221.0 mW at A0, with each slice at
49.70 mW.

Clock
-----

The core clock enters each level at ``clk`` on its east edge, on M4. The slice
builds its own tree from that pin, and its timing views state the insertion
delay as a clock-tree path. The top's tree drives the four slice pins, its
three SRAMs and its own flops, and its builder balances at the slow corner
against the slices' insertion delay, so the slice pins are clocked about
290 ps ahead of the top's own flops. The trunk runs on M6 and M7 over the
slices with its buffers in the channels, under a rule of double spacing
(0.064 um) that keeps the bus hops a track away. ``apb_clk`` enters the top
only.

The figures below come from the project's clock tree script on the routed
databases of run P12: the mean insertion delay from the level's ``clk`` pin,
and the spread across the sinks.

=========  =======================  ======================  =====================
corner     slice, to its registers  top, to the slice pins  top, to its registers
=========  =======================  ======================  =====================
slow       299.1 ps, 32.3 ps        381.3 ps, 7.4 ps        670.8 ps, 27.7 ps
typical    223.1 ps, 22.5 ps        298.8 ps, 6.5 ps        515.7 ps, 22.8 ps
fast       180.5 ps, 18.0 ps        251.4 ps, 6.0 ps        427.4 ps, 19.8 ps
=========  =======================  ======================  =====================

A slice's registers are thus clocked within 10 ps of the top's at every
corner. A parent that places the slice on its own must clock its ``clk`` pin
as the top does, about 290 ps at the slow corner ahead of the flops that talk
to it, or take the slice's insertion delay out of the port budgets below.
The worst clock slew at a sink is 50.3 ps at the slow corner, in the slice,
and 20.0 ps at the typical corner at the top, against a limit of 60 ps.

Port registers must lie within 5% of the period of their mean arrival, which
is 52.9 ps at A0 and 50.9 ps at B0. The ECO cannot rebuild a tree, so A0's
trees are held to 50.9 ps. Run P12 measured the slice at -13.3 / +13.2 ps and
the top at -5.9 / +19.0 ps of the mean at the slow corner.

Port budgets
------------

Budgets are shares of the ``clk`` period, counted from the mean clock arrival
at the level's port registers. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 10 fF, and every minimum delay is
0. In scan shift the same shares apply to the 10 ns period. The top's shares
are B0's delays (Helmsmana-CFG plan, section Budgets). The reset pins are
asynchronous, and in functional mode their assertion is bounded to one core
period.

===================================  =======  ============  =========  =========
top ports                            dir      share         A0 (ps)    B0 (ps)
===================================  =======  ============  =========  =========
``cfg_word``, ``cfg_valid``          out      35.39%        374.5      360.0
``array_exit``, ``array_status``     in       35.39%        374.5      360.0
``vliw_*``                           in, out  45.22%        478.5      460.0
``axi_*``                            in, out  50.14%        530.6      510.0
``ldst_in``, ``ldst_out``            in, out  50.14%        530.6      510.0
``scan_en``, ``test_mode``,          in, out  10%           105.8      101.7
``scan_*`` of chains 0 to 17
``scan_*`` of chain 18               in, out  10% of 10 ns  1,000      1,000
``apb_p*``                           in, out  4 ns          4,000      4,000
===================================  =======  ============  =========  =========

The slice's budgets leave the top its share. On the issue and fill buses the
top spends about 6% of the period in its register and up to 55% in the M6 hops
and channel repeaters, and the slice keeps 25% for its capture. Its outputs
and pass-through add 7% for the top's port buffers to the top's own share.

===================================  =======  ===========  =========  =========
slice ports                          dir      share        A0 (ps)    B0 (ps)
===================================  =======  ===========  =========  =========
``rst_n``, ``issue_*``, ``fill_*``   in       75%          793.7      762.9
``fill_valid``                       in       66%          698.4      671.4
``cfg_word``, ``cfg_valid``          out      42.39%       448.6      431.2
``ldst_in``, ``ldst_out``            in, out  57.14%       604.7      581.3
``scan_en``, ``scan_in``,            in, out  72%          761.9      732.4
``scan_out``
===================================  =======  ===========  =========  =========

``fill_valid`` ends at the fill clock gate, which the tree reaches ahead of the
registers, so its share is the shorter one.

Reset
-----

``rst_n`` and ``apb_rst_n`` are asserted asynchronously. A short pulse still
resets its domain, because the synchronizer holds the reset until two edges
after the pin rises. Each is released by its own two-flop synchronizer in
the top. The synchronizer's output enters exactly one ordinary flop, and only
the flops behind that one fan the reset out. In the core domain that flop
drives both the top's reset register and every slice's ``rst_n``, which the
slice registers at its east edge, so the top and the slices leave reset at the
same edge.

======================  ==========================================================
``clk`` edge after      what happens
``rst_n`` rises
======================  ==========================================================
1, 2                    the synchronizer's two flops release
3                       the top's first reset flop releases and drives the slices'
                        ``rst_n``
4                       the top's reset register and each slice's east-edge
                        register release
5                       ``vliw_cmd_ready`` rises (the 6th where the synchronizer
                        takes one more edge)
======================  ==========================================================

The slice has no synchronizer of its own. Its ``rst_n`` is a synchronous input
on ``clk`` with the 75% budget above, and a parent must drive it from a flop
on that clock. The APB domain leaves reset 4 ``apb_clk`` edges after
``apb_rst_n`` rises, and a third synchronizer brings the core reset into it.
The AXI interconnect must be reset with the core (Helmsmana-CFG interface
specification, section Resets).

Scan
----

In shift, ``scan_en`` and ``test_mode`` are high and both clocks run at
100 MHz. ``test_mode`` hands the reset pins straight to both domains, around
the synchronizers, whose flops are on no chain. ``scan_en`` is also the test
enable of every clock gate, so the gates are open. The slice has ``scan_en``
but no ``test_mode``. Each chain has its own ``scan_in`` and ``scan_out``, on
the east edge of each level, and the top passes the slices' chains straight to
its own pins.

===========  =========  ======================================  =================
top chains   clock      where                                   flops (run P12)
===========  =========  ======================================  =================
0 to 15      ``clk``    chain ``4q+c`` is chain ``c`` of slice  725, 725, 724 and
                        ``q``                                   725 in each slice
16, 17       ``clk``    the top's own logic                     610 each
18           apb_clk    the top's APB side                      119
===========  =========  ======================================  =================

Every chain inverts
at each flop, because the kit's scan flop has only an inverted output, and the
chain order files mark the inversion at every position.

What the figures rest on
------------------------

The SRAMs have typical views only. Sign-off derates them by 10% instead of the
5% on cells and nets, but every figure through an SRAM remains an estimate:
the slack of paths into and out of the SRAMs at both corners, their power, and
the drop that follows from it. The SRAM views have no layout, so both levels'
GDS hold the SRAMs as empty cells, to be replaced by the memory compiler's
layouts.

Sign-off extracts the wires with the kit's one set of rules, so the SS, TT and
FF parasitics of a level hold the same wires. The top's sign-off times each
slice by its Liberty view, which leaves out the paths inside the slice, so the
project's own flat timing over both levels covers them. In flat timing, hold
inside a slice reads 4 to 6 ps worse than in the slice alone, and the slice
keeps 10 ps of hold for that reason.

=======  ========  ===================  ========  =========  ===========
level    stepping  verdict              setup SS  hold FF    run
=======  ========  ===================  ========  =========  ===========
slice    A0        SIGNOFF PASS         +7.6 ps   +10.0 ps   P13
slice    B0        SIGNOFF PASS         +8.1 ps   +10.0 ps   P13
top      A0        SIGNOFF PASS         +85.8 ps  +12.2 ps   P13
top      B0        SIGNOFF PASS         +65.4 ps  +12.2 ps   P13
flat     A0        passed               +80.5 ps  +12.2 ps   P13
flat     B0        passed               +60.0 ps  +12.2 ps   P13
=======  ========  ===================  ========  =========  ===========

B0
--

B0 runs the core clock at 1,017.25 ps (983.04 MHz) instead of A0's 1,058.2 ps
(945 MHz). It is reached by timing ECO on A0's routed databases, so A0's RTL,
constraints and layout scripts stay as they are. The sign-off configurations
pass the B0 period to the constraints as ``CORE_PERIOD_PS``, and the hand-off's
SDC has it written in.

- Slice: one ECO round swapped 90 cells from RVT to LVT (80 port buffers and
  10 hold buffers, 0.68% of its 13,179 instances). No cell moved and no wire
  was routed again, and the round's netlist was proved equal to A0's register
  by register, scan included (runs P9 and P12). Outline, pins, pin order, clock tree
  and placement are A0's, as the sign-off's frozen check confirms, so the LEF
  and the pin order do not change. The timing views do: at the 90 input pins
  whose paths changed, the fast view's hold requirement rose by 2 to 17 ps and
  the setup requirement fell.
- Top: no round. Its own paths keep 65.4 ps at B0 against the slice's B0
  views (run P12). Its B0 layout is A0's routed database streamed again with
  the B0 slice's GDS in place of A0's, because LVS must find the B0 slice
  drawn. Netlist and wires are A0's.

The rounds and their limits are described in ECO rounds (sections Rounds and
Build), and the hand-off carries their scripts.

Hand-off
--------

``make signoff`` builds and signs off both levels at both steppings, and
``make handoff HANDOFF_RUN=<run>`` then gathers each stepping into its own
folder, build/handoff/a0 and build/handoff/b0. Each folder holds a generated
README.rst that lists every file with its source, the run, the commit and the
verdicts of the two sign-off runs it was taken from. The target fails when a
file is missing, when a sign-off run did not end PASS or OPEN, and when a
layout or view has changed since sign-off read it.

=========================================  ==============================================
file, under a0/ or b0/                     contents
=========================================  ==============================================
``helm_slice/helm_slice.gds``              slice layout
``helm_slice/helm_slice.lef``              slice abstract
``helm_slice/helm_slice_slow.lib``,        slice timing views at SS, TT and FF, the ones
``_typical.lib``, ``_fast.lib``            the top was signed off with
``helm_cfg/helm_cfg.gds``                  top layout, the slices' layout merged in
``helm_cfg/helm_cfg.lef``                  top abstract: pins as routed, obstructions on
                                           M1 to M9, the M8 and M9 straps as the supply
                                           pins (from release 1.3)
``helm_cfg/helm_cfg_slow.lib``,            top timing views at SS, TT and FF, written
``_typical.lib``, ``_fast.lib``            from the released top (from release 1.3)
``<level>/<level>.v``                      netlist of each level as signed off
``<level>/<level>_slow.spef``,             parasitics of each level at SS, TT and FF
``_typical.spef``, ``_fast.spef``
``<level>/func.sdc``, ``shift.sdc``,       constraints of each mode, the core period
``<level>.sdc``                            fixed at the stepping's
``<level>/pin_order.cfg``                  pin order by edge, layer and span
``<level>/<level>.scan_chains``            chain order with the inversion at each flop
``eco/``                                   in b0, the slice's round scripts
=========================================  ==============================================

A parent picks B0 by reading the b0 folder in place of the a0 folder, as a
whole. The top's B0 layout carries the B0 slice, and its B0 sign-off read the
B0 slice's views, so A0 and B0 files must not be mixed. The SDC sources the
sign-off's sdc.tcl for the mean clock arrival, so a parent's timer needs that
file too.

Release 1.1
-----------

Release 1.1 adds ``ERROR[3]``, an exit lost to an abort, to the top's
registers (Helmsmana-CFG interface specification, section APB registers), and
nothing else changes at the pins. The block had gone to tapeout, so the bit
was added in metal only, from spare cells that release 1.1's base carries at
both levels (runs P14 and P15).

==========================  =============================================================
what                        change since release 1.0
==========================  =============================================================
ports, pins, pin order      none, at either level
slice outline and pins      none: the same floorplan and pin order files
slice layout                laid out again with 14 spare clusters (210 cells); no change
                            of function, so its netlist differs from 1.0's only by the
                            spares and by repair
slice abstract and views    written again from the new layout, as every release does
top layout                  laid out again with 23 spare clusters (345 cells), then the
                            metal-only ECO; the clock tree, bus hops, grid and channels
                            keep their plan
top function                ``ERROR[3]`` at 0x808, set one edge before ``ERROR[1]``
                            when an exit and an abort come at one edge, cleared by a
                            write of 1
==========================  =============================================================

A parent picks release 1.1 by taking the a0 or b0 folder of its hand-off as a
whole. Release 1.1's top GDS carries release 1.1's slice, and its sign-off
read release 1.1's slice views, so files of the two releases must not be
mixed: a 1.0 slice view under a 1.1 top would time the wrong slice. The
figures in the sections above are release 1.1's where they name run P14 or
P15, and otherwise hold for both releases.

===========================  =================  ================  ============
figure, release 1.1          A0                 B0                run
===========================  =================  ================  ============
slice, static drop           0.33% (VDD)        0.34% (VDD)       P14
slice, workload power        49.7 mW            50.7 mW           P14
top, static drop             1.29% VDD,         1.32% VDD,        P15
                             1.09% VSS          1.12% VSS
top, workload power          221.0 mW           225.5 mW          P15
===========================  =================  ================  ============

=======  ========  ===================  ========  =========  ===========
level    stepping  verdict              setup SS  hold FF    run
=======  ========  ===================  ========  =========  ===========
slice    A0        SIGNOFF PASS         +6.7 ps   +8.7 ps    P15
slice    B0        SIGNOFF PASS         +4.3 ps   +8.7 ps    P15
top      A0        SIGNOFF PASS         +83.1 ps  +9.6 ps    P15
top      B0        SIGNOFF PASS         +62.7 ps  +9.6 ps    P15
flat     A0        passed               +78.0 ps  +9.6 ps    P15
flat     B0        passed               +57.6 ps  +9.6 ps    P15
=======  ========  ===================  ========  =========  ===========

Release 1.2
-----------

Release 1.2 has release 1.1's function, with ``ERROR[3]`` now in the RTL, and
lays both levels out again in all layers. Nothing changes at the pins, and the
slice keeps its outline, pins and pin order. The hold buffers that release 1.1
carried on paths that met hold without them are gone (run P17; its first
candidate, run P16, is superseded and differs only in the top's layout).

==========================  =============================================================
what                        change since release 1.1
==========================  =============================================================
ports, pins, pin order      none, at either level
slice outline and pins      none: the same floorplan and pin order files
slice layout                laid out again: 766 hold cells where it had 2,082, 12,005 cells
                            where it had 13,278, scan chains in a new order inside each
                            chain (the chain ports and lengths are the same)
slice abstract and views    written again from the new layout
top layout                  laid out again: 1,187 hold cells where it had 7,694, the
                            clock tree, bus hops, grid and channels keep their plan
top function                none: ``ERROR[3]`` as in release 1.1, now built in all layers
==========================  =============================================================

A parent takes release 1.2 as the a0 or b0 folder of its hand-off, whole. The
slice views of release 1.2 describe a different netlist from release 1.1's
(new hold cells, a new chain order), so files of the two releases must not be
mixed.

===========================  =================  ================  ============
figure, release 1.2          A0                 B0                run
===========================  =================  ================  ============
slice, static drop           0.36% (VDD)        0.37% (VDD)       P17
slice, workload power        49.5 mW            50.5 mW           P17
top, static drop             1.29% VDD,         1.31% VDD,        P17
                             1.09% VSS          1.12% VSS
top, workload power          219.5 mW           224.0 mW          P17
top, its own cells' power    7.2 mW             7.5 mW            P17
===========================  =================  ================  ============

The top's power is the whole block's, slices included, as before, and must
not be added to the slices'. The block's cells draw 1.4 mW less at A0 than in
release 1.1 (each slice's 0.16 mW and the top's own 0.80 mW), with 1,273
fewer cells in each slice and 6,686 fewer at the top, most of them hold
buffers. The SRAMs' share is unchanged.

=======  ========  ===================  ========  =========  ===========
level    stepping  verdict              setup SS  hold FF    run
=======  ========  ===================  ========  =========  ===========
slice    A0        SIGNOFF PASS         +8.2 ps   +10.1 ps   P17
slice    B0        SIGNOFF PASS         +6.8 ps   +9.4 ps    P17
top      A0        SIGNOFF PASS         +96.7 ps  +10.2 ps   P17
top      B0        SIGNOFF PASS         +76.3 ps  +10.2 ps   P17
flat     A0        passed               +95.9 ps  +4.5 ps    P17
flat     B0        passed               +75.5 ps  +4.5 ps    P17
=======  ========  ===================  ========  =========  ===========

Flat timing reads hold at +4.5 ps, under release 1.1's +9.6 ps: the ends at
the slices' ``ldst_in`` pins read about 6 ps worse there than through the
slice's view, by which the top pads them to 10 ps. A parent that times the
block flat sees that figure; one that uses the views sees +10.2 ps.

Release 1.3
-----------

Release 1.3 fixes review row R26 and four more faults of the top's RTL
(review rows R31 and R35 to R37), all present in release 1.2, and lays the top
out again in all layers on release 1.2's floorplan. After a core reset of a
few core cycles that fell between two ``apb_clk`` edges, the APB side saw the
reset only after the core had left it, and an APB access to a core register
begun right after ``vliw_cmd_ready`` rose could end with ``apb_pslverr``. From
release 1.3 the APB side withdraws a request that a core reset overtakes and
raises it again once the core is up, so every access begun after ``rst_n``
rises completes normally (Helmsmana-CFG interface specification, section
Resets). The other four mends change what the specification's sections Bank
tags and loads, Loader and AXI and APB registers now state.

==========================  =============================================================
what                        change since release 1.2
==========================  =============================================================
ports, pins, pin order      none, at either level
``vliw_cmd_ready``          none: it rises at the 5th core edge after ``rst_n`` rises
APB accesses after a core   an access whose request a core reset overtakes waits and is
reset                       made again once the core is up, instead of ending with
                            ``apb_pslverr``; a write can then take effect twice, and an
                            access ends with the error only when the core stays in reset
                            for 5 ``apb_clk`` cycles
read data across a core     a read that the APB side completes before it sees the reset
reset                       returns the value read before the reset (release 1.2 could
                            return that value, 0, or a word caught while changing)
bank choice                 a loaded bank counts as pending from the edge at which a
                            prefetch of its kernel is taken, so a start's load no longer
                            evicts another kernel's pending bank in that cycle
failing beat                a load takes no bank and does not complete after the edge
                            at which its failing beat is accepted
``STATUS[1]``               high also in the cycle in which a waiting start's job is
                            handed to the loader
clock condition             for core-register accesses across a core reset, ``clk`` must
                            run from before ``rst_n`` rises with a period of at most 0.14
                            times that of ``apb_clk``, as A0 and B0 do; a slower or
                            stopped ``clk`` can make such an access hang, or complete
                            with the data of the one before it
slice layout                none: release 1.2's DEF and GDS at both steppings
slice views                 written again with each input check raised by the wire
                            behind its pin; release 1.2's views read ``ldst_in`` hold up
                            to 6.8 ps more kindly than the layout gives
top layout                  laid out again in all layers on release 1.2's floorplan,
                            channels, bus hops and grid, against the slice's hand-off
                            views, with a clock buffer of its own beside each top SRAM
top views                   new: a LEF and Liberty views at SS, TT and FF
==========================  =============================================================

A parent takes release 1.3 as the a0 or b0 folder of its hand-off, whole, and
must not mix its files with release 1.2's: the top's GDS, netlist and views
are new, and so are the slice views. Software needs no change. It may still
read ``apb_pslverr`` on an access that a long core reset overtakes, as before.

===========================  =================  ================  ============
figure, release 1.3          A0                 B0                run
===========================  =================  ================  ============
top, static drop             1.29% (VDD)        1.31% (VDD)       P20
top, workload power          219.6 mW           224.0 mW          P20
===========================  =================  ================  ============

=======  ========  ===================  ========  =========  ===========
level    stepping  verdict              setup SS  hold FF    run
=======  ========  ===================  ========  =========  ===========
slice    A0        SIGNOFF PASS         +8.2 ps   +10.1 ps   P20
slice    B0        SIGNOFF PASS         +6.8 ps   +9.4 ps    P20
top      A0        SIGNOFF PASS         +98.0 ps  +10.0 ps   P20
top      B0        SIGNOFF PASS         +77.6 ps  +10.0 ps   P20
flat     A0        passed               +98.0 ps  +9.9 ps    P20
flat     B0        passed               +77.6 ps  +9.9 ps    P20
=======  ========  ===================  ========  =========  ===========

The top's hold reads +10.0 ps at the fast corner through the slice views,
at an SRAM's data input in the loader, an estimate on the SRAM's typical
view; its worst end at a slice pin, ``u_slice2/ldst_in[52]``, reads +10.7
ps, and flat timing +9.9 ps. The top's flow pads the ``ldst_in`` ends
through the same views that the hand-off carries, so a parent that uses the
views and one that times the block flat read them alike. Release 1.3 is
commit 067c2e0 (run P20).

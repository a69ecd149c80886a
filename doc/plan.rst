Helmsmana-CFG plan
==================

Helmsmana-CFG is the loop-mode configuration sequencer of one array DSP core in
a radio baseband SoC. The core is a VLIW front end coupled to an 8x8 array of
functional units, in the style of the coarse-grained arrays described in
*Mapping of nomadic multimedia applications on the ADRES reconfigurable array
processor* (section 2): in array mode the controller runs a modulo-scheduled
kernel as a loop over its configuration contexts until the array signals a
data-dependent exit. This block stores those contexts and delivers one
4,096-bit context per cycle, 1,024 bits to each 16-FU quadrant. It disables
each operation outside its pipeline stage, so prolog and epilog need no code
of their own, and it offsets the local register-file addresses by the rotating
base. While one kernel runs, the next one is loaded over AXI into the idle
bank.

The ports, registers and all behaviour are specified in doc/interface.rst.
This document covers the partitions, the pipeline, clocking, floorplan, power
and budgets, and derives the main sizes and margins.

Levels
------

========  ==============  =========  ============================================
level     module          instances  memories
========  ==============  =========  ============================================
slice     ``helm_slice``  4          8 x ``fakeram7_64x256`` (2 banks x 4 parts)
top       ``helm_cfg``    1          2 x ``fakeram_256x128``, 1 x ``fakeram_256x64``
========  ==============  =========  ============================================

Cells were counted at the first synthesis (slow corner, RVT and LVT, before
scan and repair). The requirement's estimates were 24,000 cells per slice and
14,000 at the top. The logic needs far fewer: the slice is mostly its 2,899
pipeline and pass-through flops with an inverter each (the kit's flops have an
inverted output only), and the top's own logic is about 1,250 flops. The
estimates are corrected to the counts below, and nothing is added to reach
the old ones.

========  ============  =======  =====================  ==================
level     estimate      cells    flops                  cell area (um2)
========  ============  =======  =====================  ==================
slice     24,000        7,197    2,899                  1,158
top       14,000        4,640    1,255                  651
========  ============  =======  =====================  ==================

The corrected estimate for the whole block is therefore 4 x 7,197 + 4,640 =
33,428 cells at synthesis, against the requirement's 110,000. Scan, repair,
hold buffers, the bus repeaters and the clock trees add to this. The routed
databases of run P12 hold 13,171 standard cells in the slice and 23,231 at the
top, 75,915 in all (97,178 with the well taps, filler and decap aside), and
35 SRAMs.

The slice is hardened once and placed four times, ``u_slice0`` at the west end
for quadrant 0. It is instantiated without parameter overrides. The bank count
is ``HELM_BANKS`` in rtl/helm_config.vh (1 to 3); at 2 the block holds
4 x 8 + 3 = 35 SRAMs. One bank would stall every kernel switch for a full load
of about 2,100 cycles, and three keep two kernels resident at 1.5 times the
slice's SRAM area.

Context pipeline
----------------

=====  =========================  ==================================================
edge   where                      what happens
=====  =========================  ==================================================
n      top, loop controller       next context chosen into the issue register
n+1    slice, east edge           issue bus captured (bank, index, mask, base)
n+2    slice SRAMs                the running bank's four SRAMs read the index
n+3    slice, per column          bank select into the read register
n+4    slice, south strip         stage gating and base add into the output register
=====  =========================  ==================================================

The latency from the issue register to ``cfg_word`` is exactly 4 cycles in all
four quadrants. The requirement allows 5; we keep the fifth in hand rather than
plan a register that only some quadrants would see. The issue register drives
all four slices directly, so the hop from the loop controller to slice 0 must
close in one cycle at B0 (see Budgets).

The top keeps its own 5-deep copy of the issue valid. It tells the controller
when the array executes a context, one cycle after the context is at
``cfg_word``, which qualifies ``array_exit`` and ``array_status`` and times the
handback to the front end. An exit therefore returns six cycles after its
context was issued. By then the exiting iteration has moved one stage on at
every wrap in between, so the controller keeps the wrap flags of the last four
issued contexts and forms the clear masks for the exit from them a cycle
ahead.

Exit loop
---------

The exit is the one loop that cannot be pipelined, since the kernels are
scheduled for a fixed exit latency. ``array_exit`` arrives 35.39% into the
period at the south edge, below the loop controller. The controller computes
both next states (exit taken and not taken) from its own registers a cycle
ahead, so that the input only selects between them in front of about 40
flops: two copies of the stage mask and of the issue valid, the exit-taken
flag and the qualifier, 37 in all. The context index and the rotating base do
not depend on the exit. The qualifier comes from a flop.

Clocks and resets
-----------------

============  ===========  ==============================  ======
clock         port         func                            shift
============  ===========  ==============================  ======
``core_clk``  ``clk``      1,058.2 ps (A0), 1,017.25 (B0)  10 ns
``apb_clk``   ``apb_clk``  10 ns, asynchronous             10 ns
============  ===========  ==============================  ======

Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode. Timing is
signed off at SS, 0.63 V, 100 C with 5% OCV on cells and nets, and with 10% on
the SRAMs, whose views are typical only. Hold is also checked at FF.

Each domain has its own reset synchronizer (asynchronous assert, release two
edges later) behind a wrapper, and a third one brings the core reset into the
APB domain so that APB accesses to core registers end with an error while the
core is in reset. ``test_mode`` bypasses all three. Every other flop resets
synchronously, because no ASAP7 scan flop has an asynchronous reset. A
synchronizer's output falls asynchronously, so it enters exactly one ordinary
flop, and only the flops behind that one fan the reset out. In the core domain
the first flop is in the top and drives the top's reset register and each
slice's ``rst_n``, which the slice registers at its east edge and resets from,
so the top and the slices leave reset at the same edge. Every clock gate is
open while its domain is in reset, so that gated registers see the reset.

The APB side sees a core reset through its own synchronizer and two more
flops, ``core_seen`` and then ``core_up``, which its register accesses read.
It sees a reset begin up to 2 ``apb_clk`` edges after ``rst_n`` falls and end
4 edges after ``rst_n`` rises, while the core leaves reset 4 core edges after
``rst_n`` rises. A reset of a few core cycles that falls between two
``apb_clk`` edges is therefore over in the core before the APB side sees it
begin, and for up to two ``apb_clk`` edges the APB side still takes the core
to be up. Until release 1.2 an access that raised its request in that window
ended with the error once the APB side saw the reset, although the core had
left it and could have answered (review row R26).

From release 1.3 the APB side withdraws a request that a core reset overtakes
and raises it again. In the request state, ``core_up`` low now takes the
access to the waiting state (``PEND``) with the request low and the count of
reset cycles cleared, instead of ending it with the error. ``PEND`` raises the
request once ``core_up`` is high and the acknowledge is seen low, as for an
access that found the core in reset, and ends the access with the error only
when ``core_up`` stays low for 5 ``apb_clk`` cycles. The access in flight is
the same access throughout, with its address and data held, so an acknowledge
that comes late for the withdrawn request still belongs to it, and no access
can complete with another's data. A core that took the withdrawn request makes
it again when it is raised again. We chose the APB side to wait rather than
the core, because the core could only learn that the APB side had seen a
short reset by watching for a low that can come and go while ``clk`` is slow
or stopped, which would have made the command port depend on clock sequencing
after tapeout. ``vliw_cmd_ready`` keeps its timing, and no crossing is added.
The change is five gated next-state bits of the APB side. It was first made
in metal only from the spare cells beside it (run P18), and release 1.3 lays
the top out again with it in rtl/, together with the mends of review rows R31
and R35 to R37.

Every signal that passes between ``clk`` and ``apb_clk``:

==========================  ============  ===========================================  ==========
from                        to            scheme                                       constraint
==========================  ============  ===========================================  ==========
``rst_n`` pin               both domains  reset synchronizers (``u_core_reset``,       A
                                          ``u_core_reset_apb``)
``apb_rst_n`` pin           ``apb_clk``   reset synchronizer (``u_apb_reset``)         A
``u_apb.request``           ``clk``       two flops, ``u_regs.u_request_sync``; from   B
                                          release 1.3 withdrawn and raised again
                                          for one access when a core reset
                                          overtakes it
``u_regs.core_ack``         ``apb_clk``   two flops, ``u_apb.u_ack_sync``              B
``u_apb.hold_*``,           ``clk``       held from before the request rises until     B
``u_apb.staging``                         the access ends, captured behind the
                                          request's synchronizer
``u_regs.core_rdata``       ``apb_clk``   written before the acknowledge rises and     B
                                          held until the next access is answered,
                                          captured behind the acknowledge's
                                          synchronizer, and left unchanged by a
                                          core reset
==========================  ============  ===========================================  ==========

A is one core period from the pin with no clock latency, for the asynchronous
assertion, and no hold check, since release passes only through the
synchronizers' own edges. B is one core period between the clocks with no
clock latency, so that a held word has settled before the first edge that can
sample it behind a synchronizer's second stage, and no hold check, since the
clocks are asynchronous. Between the two stages of each synchronizer there is
nothing but an inverter, which synthesis puts there because the kit's plain
flop has only an inverted output. The held words stay held while a request is
withdrawn and raised again, so the qualified crossings keep their rule.

Clock gates are the kit's ICG cell behind a wrapper with its test enable on
``scan_en``. Gated groups are the slice's fill, read and output registers, the
loader's data path and the controller's counters. The load/store pass-through
is never gated.

Each slice builds its own tree from its east-edge ``clk`` pin. The top's tree
drives the four slice pins, its three SRAMs and its own flops. Its trunk runs
on M6 and M7 over the slices with buffers in the channels, under a rule of
double spacing (0.064 um), which keeps the bus hops a track away. The layers'
width tables allow no double width. The tree is balanced at the slow corner
against the slices' insertion delay as their slow views state it, so the
slice pins are clocked about 290 ps ahead of the top's own flops. The fast
corner's offset goes into the hold budget of the top-to-slice buses.

The routed trees of run P12, from the project's clock tree script (mean
insertion delay from the clock pin, spread across the sinks, and the worst
slew at a sink):

=========  =======================  ======================  =====================  ===========
corner     slice, to its registers  top, to the slice pins  top, to its registers  worst slew
=========  =======================  ======================  =====================  ===========
slow       299.1 ps, 32.3 ps        381.3 ps, 7.4 ps        670.8 ps, 27.7 ps      50.3 ps
typical    223.1 ps, 22.5 ps        298.8 ps, 6.5 ps        515.7 ps, 22.8 ps      41.6 ps
fast       180.5 ps, 18.0 ps        251.4 ps, 6.0 ps        427.4 ps, 19.8 ps      40.8 ps
=========  =======================  ======================  =====================  ===========

A slice's registers are therefore clocked within 10 ps of the top's at every
corner (381.3 + 299.1 ps against 670.8 ps at the slow corner). The worst slew
is at a slice register, against the specification's limit of 60 ps at the
typical corner. Port registers
must lie within 5% of the period of their mean arrival, 52.9 ps at A0 and
50.9 ps at B0. The B0 ECO cannot rebuild a tree, so A0's trees are held to
50.9 ps by the project's own skew check.

Buffers and hold repair
~~~~~~~~~~~~~~~~~~~~~~~

Most routed cells are buffers and inverters rather than logic. The project's
buffer census (``make buffer-census``) sorts them by purpose from their
instance names and masters, and traces each chain of hold buffers to the first
other cell at both ends. Synthesis's own buffers are gone by placement, and
its inverters behind the QN-only flops stay. Release 1.0 (run P13) holds:

=========================  ==========  ======  =====  ==========  ======  =======
purpose                    slice,      slice,  slice  top,        top,    top
                           synthesis   routed  um2    synthesis   routed  um2
=========================  ==========  ======  =====  ==========  ======  =======
port buffers                           1,602   117.6              6,369   472.5
bus repeaters                          0       0                  1,274   334.4
repair buffers                         2,082   186.5              568     56.1
hold buffers                           2,183   176.5              9,724   760.2
clock buffers                          133     35.5               147     39.0
synthesis's buffers        4           0                  24          0
inverters after flops      2,665       2,642   119.9  1,216       1,213   67.8
other inverters            30          39      2.6    237         240     11.2
all of these               2,699       8,681   638.5  1,477       19,535  1,741.2
standard cells             7,189       13,171         5,169       23,231
=========================  ==========  ======  =====  ==========  ======  =======

The hold buffers include the delay cells (HB1) to which hold repair resized
some port and repair buffers, 239 in the slice and 31 at the top. By the paths
they sit on:

====================================  =======  =======
path                                  slice    top
====================================  =======  =======
``cfg_word``, slice pin to port                6,568
``ldst_in``                           498      1,352
``ldst_out``, slice pin to port                907
``fill_data``, port to register       736
scan flop to scan flop (SI)           593      34
SRAM data inputs                      159      78
other                                 197      785
====================================  =======  =======

A flop's own hold time is small. In the kit's fast views the SDFHx1 scan
flop, which makes up most of the flops at both levels, must see a falling D
held about 7 ps after the clock edge (a falling SI about 9 ps) at 10 ps of
data slew and 20 ps of clock slew, and up to 9 ps (SI 12 ps) at 40 ps. A
rising input needs no hold time. Every check adds 8 ps of hold uncertainty and
derates the clock path that launch and capture do not share, by 5% early on
one side and 5% late on the other. The flow pads to its own margins on top,
5 ps after the clock tree and at global routing at both levels
(HOLD_SLACK_MARGIN), and 10 ps in the slice and 5 ps at the top on the routed
wires (ROUTED_HOLD_MARGIN).

A port's budget is counted from a reference register near the mean clock
arrival, and none of that clock path is credited as shared with the register
at the other end, so the whole insertion delay is derated on both sides. At
the fast corner that is about 9 ps a side in the slice (180.5 ps) and 21 ps a
side at the top (427.4 ps). ``ldst_in`` enters the top at the mean arrival of
the top's registers and reaches the slice pins through one input buffer,
while its register in a slice is clocked 251.4 + 180.5 = 431.9 ps after
``clk``. Hold time, uncertainty and derates come to some 55 ps, much more
than that short path gives, and hold buffers make up the rest. The slice's
``fill_data`` and ``ldst_in`` ports take theirs in the same way, and so does
its scan path, where a flop's QN drives its neighbour's SI with nothing in
between.

The ``cfg_word`` and ``ldst_out`` chains are a different case. Their data
leaves a register inside a slice, 431.9 ps after ``clk`` and a clock-to-output
later, and is checked against the top's mean arrival, so these ports are not
short of hold. Sign-off reads at least 82.9 ps of hold slack at the fast
corner on every one of them. At the typical corner, where the sign-off slack
was reproduced path by path, some 75 ps or more remain with the chains' cell
delays taken out. The flow's hold repair added 3,959 buffers after global routing and
3,996 after routing while only eight and three ends were under its 5 ps
margin, so most of them went to paths that already met the margin.

Release 1.1's base (run P14) came out with fewer: 7,694 hold buffers at the
top (4,719 on ``cfg_word``, 980 on ``ldst_out`` and 774 on ``ldst_in``) and
2,082 in each slice, by the same census.

The hold buffers stand in release 1.0, with 760 um2 and 2.3 mW at the top
(Helmsmana-CFG integration, section Supplies) and 176 um2 and 0.3 mW in each
slice, and in release 1.1.

Hold repair from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 takes the hold buffers back at their causes, class by class. No
margin is lowered: 8 ps of hold and 30 ps of setup uncertainty, 5% derates,
fast-corner hold and slow-corner setup in both modes, the port budgets, the
port-register skew window, and the flow's own hold margins (5 ps after the
tree and at global routing, 10 ps in the slice and 5 ps at the top on the
routed wires) stay as they are. One margin is raised: the top's on the
routed wires, from 5 to 10 ps, the slice's own. The top times its ends at the
slices' pins through the slice's view, and once it padded them to 5 ps and
no further, flat timing read two ``ldst_in`` ends inside the slices at
-1.6 ps and -0.9 ps, 6.6 ps worse than the view. Release 1.1's padding had
hidden that gap.

``cfg_word`` and ``ldst_out`` at the top. The repair that the flow runs after
global routing was repeated on release 1.1's database, with the hold slack of
every end written before and after it. It reads both corners, hold at the fast
one, on global-route parasitics, with the clock propagated and the port budgets
read again on the built tree. The slices are timed through the same views that
sign-off reads, each written in a session of its own corner. None of that is
off. The repair reported three ends under its 5 ps margin, the worst at
+1.5 ps, and still added 3,867 buffers. 3,191 of them went to 659
``cfg_word`` ends and 652 to 132 ``ldst_out`` ends, whose hold slack before it
ran was at least +21.2 ps (median +27.8 ps) and about +80 ps after. The
layout tool's repair, unless told otherwise, also pads ends that already meet
the margin, as far as the rows allow, and the routed repair did the same once
more from that result (2,336 buffers for two ends under the margin). Every
hold repair of the flow is now told to pad only the ends under its margin. On
the same database that repair added four buffers.

``ldst_in`` and ``fill_data``, and the slice's other inputs. An input's budget
counts from the mean clock arrival, and the whole insertion delay is derated
on both sides. At the fast corner the data of such a bit leaves at the mean
arrival derated 5% early, and must reach its register no sooner than that
register's own arrival derated 5% late, plus 8 ps of uncertainty, the flop's
hold time (about 6 ps for a falling D) and the routed margin of 10 ps. For
``fill_data[39]`` in the slice that is a launch at 157.2 ps against a capture
at 183.4 ps, so the data must arrive after 197.3 ps plus the margin, while the
port and its port buffer give 15 to 20 ps. Each such bit is short by 20 to
40 ps. The repair met that with two or three small cells a bit. The layout
now gives each such bit one delay cell (HB1 to HB4) right after the tree,
beside its register, the smallest that brings it to the routed margin without
taking its setup under zero, and leaves only what one cell cannot cover to the
repair. Neither the clock tree nor a budget between the levels changes, so the
architecture does not.

Scan shift. A flop's QN drives its neighbour's SI with nothing between, so a
link whose capture flop is clocked later than its launch flop needs delay. The
chains are now ordered again once the tree is built: the same flops in each
chain, the same ends, each chain walked so that a neighbour is fed with the
skew in its favour, with the wire length kept in view. The repair adds a
delay cell only where a link still calls for one. No chain crosses a clock
domain, so no lockup latch is needed.

The rest. The SRAMs' data and address inputs need 50 ps of hold at every
corner, which a flop's clock-to-output does not give, so they keep one or two
delay cells a pin. The exit and status inputs (``array_exit``,
``array_status``) and the APB and AXI inputs take what their budgets ask, a
cell on a few bits.

Hold cells taken back on the routed wires, at the top (from run P17). The
repairs after the tree and at global routing pad what reads under their
margin on estimated wires, and the routed wires then give some of those ends
far more hold: in run P16, six cells on four ``cfg_word`` and ``ldst_out``
ends that global routing had padded read +9.3 to +21.9 ps without their cells
once routed. The routed repair pads an end in steps, a resize and then a
buffer, and keeps the resize when the buffer alone would have done. So on
the routed wires, before the routed repair and again after it, the top tries
each hold cell once (flow/common/hold_recover.tcl): a repair buffer is taken
out where the worst hold through it, less its own delay at the fast corner,
still meets the routed margin of 10 ps plus a guard of 3 ps; a port buffer or
repair buffer that the repair resized to a delay cell goes back to
``BUFx2`` where the same holds, timed on the same wires, and setup through it
stays at or above zero. The guard covers the joined net, which has no routed
wire until it is routed again; the routed repair runs after each pass, and
the level's final timing and sign-off judge the result. No margin changes.
``make checks-hold-need`` times each hold cell on the ``cfg_word`` and
``ldst_out`` paths with and without it on the routed top, and fails on one
that the 10 ps margin does not need. The slice keeps its layout: its target
was met, and its hold cells sit mostly on inputs with a real need.

Release 1.2 (run P17) came out with 766 hold cells in each slice, 8 of them
on scan links (the slice's layout is run P16's, byte for byte), and 1,187 at
the top, 2 of them on ``cfg_word``, each needed (the P17 record names them).

Scan
----

Scan is full, except for the synchronizers' flops. Chains stay inside one
clock domain, so no lockup latch is needed, and no chain ends on a
synchronizer's first stage. The slice has 4 chains; the top has 2 core chains
and 1 APB chain. Each chain has its own top port, 19 in all. In shift both
clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high. Flops are
swapped for scan flops and stitched by location in the layout flow. From
release 1.2 each chain is ordered again once the clock tree is built, with the
same flops and ends, so that each flop's scan input is fed with the skew in
its favour (see Hold repair from release 1.2).

Spare cells
-----------

Both levels carry spare cells, so that a late change of function can be made
in metal only. They are grouped in clusters of 15 cells, which is what a
small change needs:

=====================  =====  ===============================================
cell                   count  use
=====================  =====  ===============================================
``SDFHx1``             2      a new register bit, clocked and in a chain
``NAND2x1``            2      decodes and qualifiers
``NOR2x1``             2      decodes and qualifiers
``INVx1``              2      polarity
``AOI21x1``            1      set-or-hold terms of a flag
``OAI21x1``            1      clear terms
``AO22x1``             1      a two-way select, or an OR with one pair tied
``XOR2x1``             1      a parity or compare bit
``BUFx2``              1      a long wire or an added load on a critical net
``TIEHIx1``            1      ties the NAND and INV inputs high
``TIELOx1``            1      ties the other inputs and the flops' D low
=====================  =====  ===============================================

Every spare is LVT, because a late change tends to land on a critical path and
a change in metal cannot change a cell's threshold afterwards. A cluster is
one row of 6.9 um, 1.9 um2. The gates' outputs are left open and their inputs
tied, so that each output rests at a known level. They are dont_touch, so
that repair neither resizes nor removes them.

Clusters are placed after global placement, before timing repair and detailed
placement, and fixed there. A greedy cover of the registers as globally placed
picks the centres: each cluster goes to the free point that reaches the most
registers not yet covered, until every register has a cluster within the
level's radius, 22 um in the slice and 14 um at the top. The cluster then
takes the free gap nearest its centre in a row, off macros, taps and hard
blockages. The radii leave room below the 30 um that a change may wire
from a register to its spares, since legalization and repair still move the
registers, and they set the count at about 1.5% of each level's cells. The
top's registers crowd into its east end, so its radius is the smaller one.

A spare flop is clocked and scanned from the start. Its clock pin is on the
clock port of the registers that its cluster covers (the commonest one, and
the second flop on the next one where a cluster covers two domains), so the
tree builder gives it a leaf like any register, and it is spliced into the
nearest chain of that clock with its D tied low. The chains are then shared
out again so that those of one clock still differ by one flop at most. A
metal-only change cannot add a sink to the clock tree or a flop to a chain,
and a flop left off both could only hold a register that is never scanned
and is clocked through a new branch, which would change the tree that
sign-off freezes. The cost is one leaf and one chain position per spare flop,
and a little clock power. A spare flop captures every cycle, so a change
that needs an enabled register keeps its own value through its D logic.

=======  ========  =====  ==========  ============  ======================  ==============
level    clusters  cells  of cells    spare flops   register to cluster     run
=======  ========  =====  ==========  ============  ======================  ==============
slice    14        210    1.58%       28 on clk     median 7.9, worst 22.3  P14
top      23        345    1.60%       41 on clk,    median 7.3, worst 14.0  P14
                                      5 on apb_clk
slice    14        210    1.75%       28 on clk     median 7.9, worst 22.3  P16
top      23        345    2.31%       41 on clk,    median 7.3, worst 14.3  P16
                                      5 on apb_clk
top      23        345    2.32%       41 on clk,    median 7.3, worst 14.3  P17
                                      5 on apb_clk
=======  ========  =====  ==========  ============  ======================  ==============

Distances are in um, from each register to the nearest cluster's centre in the
routed base, and ``make checks-spares`` holds every register to 30 um. A
register that lies between the cover's grid points, in a channel between
blocks, is covered at 26 um instead, which one top register of release 1.2
needed. The
slice's spares add 210 cells at 1.9 um2 a cluster, and its outline and
die-area goal stay as they were. The top keeps its floorplan, channels, bus
hops and grid. Release 1.1's change of function took seven of the top's
spares (see ECO rounds in eco/). Release 1.2 keeps the same clusters, and the
top's share rose to 2.31% only because its cell count fell by 6,615 hold
buffers. That is over the 1 to 2% above, a miss that only a new layout of the
top could mend. Release 1.3 lays the top out again with the same spare step,
which placed 16 clusters, 240 cells or 1.59% of the top's cells, with every
register within 14.1 um of one (run P20).

Floorplan
---------

Slice
~~~~~

The eight SRAMs (33.25 x 46.8 um, pins on one edge on M4) stand in four
columns, one for each part ``j``, west to east. In each column bank 1's SRAM
is flush with the north edge and bank 0's is directly below it. Both are
mirrored (FN) so that their pins face the channel to their east, and column 0
is flush with the west edge. A channel holds the pin access of its column, the
fill fanout, the bank mux and the read registers of its part. A strip along
the south edge holds stage gating, the output registers, both pass-through
stages and the output buffers, with ``cfg_word`` part ``j`` on the south edge
under column ``j``. The east edge takes the clock and the issue and fill buses.
``ldst_in`` sits on M5 above the SRAM columns and runs straight south over
them (the SRAMs block only M1 to M4) to the strip, and ``ldst_out`` leaves on
M5 below them. Signals route on M1 to M5. The grid is M1 and M2 rails with M5
straps, which are the slice's supply pins, so M6 and M7 above the slice stay
free for the top.

The outline follows from the first synthesis and the required 48% starting
utilization at 2.4:1. The eight SRAMs take 12,449 um2, the cells 1,158 um2 and
the taps about 110 um2, so 48% needs a core of about 28,600 um2, or
262 x 109 um at 2.4:1. Snapped to the row height and track grid, the core is
260.9 x 110.2 um (2.37:1), and with the rail margins the die is
261.8 x 114.5 um (2.29:1, 29,970 um2, within the 30,000 um2 goal). This
leaves a 30.9 um channel east of each SRAM column and a 15.5 um strip along
the south edge. The derivation is written out in flow/helm_slice/floorplan.tcl.
The project's utilization script reads 48.5% at the floorplan, with the
synthesized cells and the taps (the starting figure), and 50.3% on the routed
slice, with scan, repair and hold buffers and the clock tree, filler and decap
aside (the final figure, run P12). The floorplan check's 47.75% is the same
start without the taps, and 48.5% is the figure this project quotes.

Top
~~~

The four slices sit in a row with 9.936 um channels (23 steps of the
0.432 um placement grid, the widest within the 10 um that the requirements
allow), and the top's own region (about 90 um wide) is at the east end. With
the slice's outline that gives a core of 1,176.8 x 123.1 um, narrower than the
first estimate of 1,250 um because the slice is. In it the loop controller is at the
south by the ``array_exit`` pin, the loader and its two fill buffers at the
east edge by the AXI pins, the descriptor table between them and the APB logic
at the north. Strips along the north and south edges hold the port buffers in
the slices' pin order. The issue and fill buses and the clock trunk leave the
top's region on M6 over the slices and drop into the channel east of each
slice, with repeaters in the channels. Each bus net has a height of its own
over the slices, in pin order and spread over the M6 tracks that the grid's
via stacks leave free, and its hops keep one free M6 track on either side, so
that no 273 um hop runs beside another. Signals route on M1 to M7. M8 and M9
carry the grid, the M9 straps are the block's supply pins, and via stacks
reach the slices' M5 straps.

Power
-----

Static IR drop is at most 3% per rail, shared as 1.5% in the slice and 1.5% in
the top, since the two drops add. For the analysis each slice SRAM draws 3 mW
and each top SRAM 2 mW. The sign-off analysis adds these to each SRAM's own
Liberty power, about 2.7 mW at this clock, so it counts about 5.7 mW and
4.7 mW. We keep the specification's figures as stated and size the grid for
the larger, pessimistic totals.

Budgets
-------

Port budgets are B0's delays as shares of the period, so A0 keeps the same
fractions.

================================  =======  ========  ========
interface                         share    A0 (ps)   B0 (ps)
================================  =======  ========  ========
``cfg_word``, ``cfg_valid`` out   35.39%   374.5     360
``array_exit``, ``array_status``  35.39%   374.5     360
``vliw_*``                        45.22%   478.5     460
``axi_*``                         50.14%   530.6     510
``ldst_in``, ``ldst_out``         50.14%   530.6     510
``apb_p*``                        40%      4,000     4,000
================================  =======  ========  ========

================================  ==============================================
item                              figure
================================  ==============================================
loop controller to slice 0        about 900 um on M6 in one cycle, repeaters in
                                  every channel: about 560 ps of wire and
                                  buffers, 730 ps in all at the slow corner,
                                  against 1,017 ps at B0
reset to the slices               one cycle to each slice's east-edge reset
                                  flop, then one cycle inside the slice
SRAM input hold                   50 ps plus derate at every SRAM pin, met by
                                  clocking the SRAMs early rather than by
                                  thousands of hold buffers: in the top each
                                  SRAM is clocked one stage ahead of its
                                  registers, by a buffer of its own beside its
                                  25 fF clock pin
SLVT                              at most 35% of cells at each level in both
                                  steppings; A0 uses RVT and LVT only and
                                  leaves the SLVT room for B0
B0                                RTL and floorplan are budgeted at 1,017 ps;
                                  A0 signs off at 1,058 ps and the ECO rounds
                                  (at most 3% of each level's instances added
                                  or moved) recover the rest
================================  ==============================================

Views for a parent
------------------

Each level's LEF and Liberty views are written from its routed layout, one
corner a session, on the wires extracted as sign-off extracts them, and the
SDC read without its port drivers. A Liberty pin carries one lumped load, and
a slice input that runs about 100 um of M5 behind 2 kohm before its first
cell looks to the driver like 14 fF when it sees about 5 fF, so the views
raise each input check by what the real wire needs beyond the lumped load,
driven by the port budgets' driver (``BUFx2`` at 10 ps). A check is never
lowered, so a view stays safe for a stronger driver. The top is laid out
against these views of the slice, so its hold repair pads the ``ldst_in`` ends
to its margin as sign-off and flat timing read them.

The project checks each view against its layout, timed with a ``BUFx2`` at
20 ps on every input, a 20 ps clock ramp and 10 fF on every output. A view
fails where it is optimistic by more than 1 ps, since optimism hides a real
miss. Pessimism is allowed only up to 2 ps beyond what the lumped load
explains, which the check measures pin by pin (up to 31 ps of setup at the
slice's ``ldst_in`` at SS, kept on purpose). The 2 ps covers what the table
model cannot follow, one table per pin against each path's own slew, the
interpolation between table points and the single point at which the raise is
computed; that measured 1.3 ps at most in run P18. A flat bound large enough
for the lumped-load excess would pass an 8 ps hold uncertainty or a port
driver written into every arc, which is what the check is for.

Status
------

The RTL was frozen at commit 4c63b12. The slice's whole sign-off at A0 called
for no change to it, and the top's placement met timing at both steppings'
periods. A second review of the plan (R17 to R22 in the review table) then
called for three changes to the top's RTL: the exit clear that follows the
exiting iteration, the status of the last context in the handback, and the
two-flop reset pipeline. The slice's RTL did not change, and the RTL was frozen
again at commit 65f1063. The review of the mutation survivors then removed a
reset load that no state reads (R23), and the RTL is frozen at commit
661a803. From here on, an RTL change needs a reason from a report, a review
or a failing test, named in its commit, and a change for B0 is a patch in eco/
applied to a copy. Open items are listed in the README and in signoff/pending.

Release 1.1 adds one bit to the specification, ``ERROR[3]`` (an exit lost to
an abort), after tapeout. This is a change of the RTL after its freeze, and
its only reason is that change of the specification. The frozen RTL stays as
it is, so that make rebuilds release 1.1's base from it. The change is a
patch in eco/helm_cfg_eco, made in metal only from spare cells that the base
of both levels now carries (review row R25).

Release 1.2 lays both levels out again in all layers, so ``ERROR[3]`` moves
from the patch into rtl/ itself, as an RTL change after freeze whose reason is
review row R25's change of the specification. The bench and model of release
1.1 are locked with it. From release 1.2 on the RTL is frozen with that bit,
and release 1.1's patch and metal-only ECO stay at release 1.1's commit.

Release 1.3 fixes review row R26 after tapeout, and with it review rows R31
and R35 to R37, four faults of the top's RTL that R26's bench and later
simulation at the pins found. R26 alone was first made in metal only on
release 1.2's top (run P18, eco/helm_cfg_r26). The four mends take the
reset off the 32 read-data registers and change the logic of three more
units. We did not try them in metal: release 1.3 changes rtl/, tb/ and model/
after freeze for these review rows and lays the top out again in all layers,
on release 1.2's floorplan and with its margins. Its flow reads the slice's
hand-off views and clocks each top SRAM through a buffer of its own (run
P20). The slice is not touched.

B0 needed less than the budgets above allowed for. At 1,017.25 ps the slice
of run P8 missed setup by only 2.7 ps, all on paths from its input ports,
whose budgets are shares of the period. One round of 90 Vt swaps (RVT to LVT,
0.68% of its instances, no cell moved) closed it with +8.1 ps and left hold
at +10.0 ps (runs P9 and P13). The top's own paths keep 65.4 ps at B0, so the
top reaches B0 with no round of its own, and its B0 layout is A0's streamed
with the B0 slice (run P13). The rounds are described in ECO rounds, beside
their scripts. Release 1.0 (run P13) signs off both levels at both
steppings.

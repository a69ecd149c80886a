P5: the top's clock tree and routing
====================================

The top of run P3 (placed on the slice's views, +63.6 ps at A0), taken through
the clock tree, global and detailed routing and the finish with the flow of
this run (flow/helm_cfg, tools/layout.mk). A0 period 1,058.2 ps, 4 threads,
synthesis netlist build/synth/helm_cfg/helm_cfg.v. R4 and earlier ran on the
slice views of P3, R5 and later on those rewritten by the slice's slew repair
in P4.

The tree
--------

The top's tree drives the four slice ``clk`` pins, the three SRAMs and 1,216
flops of its own. Each slice's view states its insertion delay as a clock-tree
path (max 278 to 315 ps rising at the slow corner, 146 to 190 ps at the fast
one), and the tree builder takes that into account, so the slices' pins are
clocked about 290 ps ahead of the top's own flops. That puts the slices'
registers, the issue register and the loader's fill registers at one arrival
at the slow corner. The trunk leaves the east end on M6 at twice the width and
spacing, with its buffers in the channels, and the port budgets follow the
tree, as in the slice.

Per sink group, the routed top of R8 (clock arrival in ps, mean of early and
late, on the layout tool's extraction):

============  ======  =============  =============  ===========
group         pins    slow           fast           spread slow
============  ======  =============  =============  ===========
slice pins    4       425.1 - 442.2  267.1 - 279.1  17.0
SRAMs         3       702.7 - 735.0  438.1 - 465.5  32.3
loop          146     720.0 - 732.6  449.4 - 459.1  12.6
loader        771     700.1 - 751.0  440.5 - 473.0  50.9
other         299     702.7 - 749.1  437.9 - 463.3  46.4
============  ======  =============  =============  ===========

With the views' insertion delay (about 290 ps slow, 165 ps fast) the slices'
registers sit at about 721 ps slow and 436 ps fast, against a mean of 727 and
455 ps for the top's own flops. The port registers lie within 30.3 ps of
their mean at the slow corner and 18.1 ps at the fast one (window 52.9 ps),
and the largest clock slew at a register is 72.6 ps at the slow corner. At
the fast corner the slices come about 19 ps early, and the hold of their
outputs (``cfg_word``, ``ldst_out``) takes that offset: those ports got most
of the 3,989 hold buffers at global route and 4,788 after routing.

Runs
----

=====  =====================================  =========================================
run    change                                 result
=====  =====================================  =========================================
T0     stock tree, no settings of its own     latency 585.6 to 1,130.1 ps, skew 544.5;
                                              setup -825, hold -821 after 3,830 hold
                                              buffers (limit); overflow 585
R1     BUFx12f tree with -max_skew 40, clock  tree: setup +2.0, hold +10.6 (slow);
       wires priced on M5, SRAMs joined to    latency 497.3 to 955.0, loader flops
       the tree after it, trunk on M6/M7,     704 to 888; global route: 4,689 slew
       repair after the port budgets          buffers, setup -282, 5,859 hold buffers;
                                              stopped in detailed route (114
                                              violations after 13 min)
R2     no cures against switching             global route: 8 slew buffers, setup
       neighbours, clock gates at ICGx4       -196 (fill bus to slice 0), 4,610 hold
                                              buffers; loader flops spread 123 ps
R3     leaves of 20 registers within 25 um    tree: setup +24.3, hold +28.3, 705 hold
       (tree only)                            buffers, loader spread 81 ps
R4     each clock gate moved up its clock     loader spread 48 ps; global route -214;
       path by its registers' lateness        routed clean, flow's timing slow +1.4,
                                              fast hold +5.3
R4b    buses at twice the width (global       global route -699, not kept
       route only)
R5     R4 in build/layout/helm_cfg            routed clean; flow's timing slow +7.7,
                                              fast hold +4.0; sign-off setup -162.4,
                                              364 pins over the slew limit
R6     fill and issue hops on 0.16 um M6      stopped in the router's first pass
R7     the hops at 0.16 um spacing            stopped in the router's first pass
S50    M6 over the slices 50% to 75% in       see the table below
-S75   reserve
R8     60% reserve, in build/layout/helm_cfg  routed clean; see sign-off below
=====  =====================================  =========================================

=========  ===============  ========  ==========  =========  ========  =====  =========
run        stage reached    WNS (ps)  TNS (ps)    hold (ps)  overflow  DRC    area um2
=========  ===============  ========  ==========  =========  ========  =====  =========
T0         global route     -825      -           -821       585       -      -
R1         detailed route   -282      -31,503     -24.9      14        114    -
R2         global route     -196      -4,147      -34.0      6         -      -
R4         final            +1.4      0           +5.3       22        0      126,062
R5         final            +7.7      0           +4.0       11        0      126,003
R5         sign-off         -162.4    -3,973      met        -         pass   -
R8         final            +16.1     0           +5.4       558       0      126,017
R8         sign-off         +15.8     0           +4.2       -         pass   -
=========  ===============  ========  ==========  =========  ========  =====  =========

Overflow counts gcell edges over the adjusted capacity, all with free tracks
left (in R8 mostly inside the 60% reserve over the slices). Hold is at the
fast corner after the tree. Figures up to R8 final are the layout tool's own;
the sign-off rows are the sign-off's (func mode).

Causes and fixes
----------------

The first try had no settings of its own. The tree was 23 levels deep on the
stock wire estimate (51 ohm/um), spent 545 ps of skew on timing, and the
port budgets, which count from the registers' mean arrival, then failed by
825 ps. Hold repair ran out of buffers against that tree.

In R1 the repair on the global routes put 4,689 BUFx2 on the nets over the
slices to sharpen their edges against switching neighbours, which no check
asks for; one output path carried 700 ps of them. R2 turned those cures off
(a setting of the layout tool, in tools/layout_cts.tcl).

The loader's gated registers came 120 to 180 ps after the rest. The six
clock gates were ICGx1 (217 ps edge) and are on the dont-use list, so they are
now sized to ICGx4 by hand. The leaves had 43 registers over 100 um of wire in
the crowded strip east of the fill buffers; leaves are now at most 20
registers within 25 um. The tree builder still balances the gated subtrees
coarsely, so cts_post.tcl moves each gate's clock pin up its own clock path by
its registers' lateness (the beat gate by 66 ps, the fill and low-half gates
by 36 and 44 ps). The beat registers take ``axi_rdata``, so they must lie in
the port window.

The SRAMs are taken off the tree before it is built and joined to the net
ahead of the leaf nearest to each, one stage ahead of their registers. The
tree builder would otherwise have put them on the slices' early tree.

The fill bus
------------

Sign-off (``--only timing,routing,electrical``) on R5::

    PASS  parasitics   3 of 3 items passed, 196 s
    FAIL  slack        44 of 45 items passed, 197 s
            fail setup/func/SS: -0.16243 ns (at least 0), u_loader.fill_data[130]$_SDFF_PP0_/QN
                 to u_slice0/fill_data[130]; 67 of 5238 endpoints miss, by 3.973 ns in all
    PASS  corners      11 of 11 items passed, 197 s
    FAIL  electrical   7 of 13 items passed, 198 s
            fail slew/func/SS: 364 pins over; worst bus_repeater84/A 0.5733 ns (at most 0.32)
    PASS  routing      5 of 5 items passed, 257 s

Each hop of the fill bus between two channels is 273 um of M6, and in the
north margin the bits ran on neighbouring tracks. Extracted, such a hop had
about 72 fF (3.5 kOhm), against 31 fF for ``rst_n`` on the same route, and its
far end reached 570 ps of slew. The layout tool's own timer read these hops
as fast (+7.7 ps, no slew violation), so neither its repair nor the slew
repair after routing saw them. The global-route estimate (about 225 ps a
hop) was close to the sign-off's reading. The routed runs below were judged
by OpenROAD's timer on the sign-off's extraction (same rules and via
resistance), which gave exactly the sign-off's -162.4 ps on R5.

The repeaters can only stand in the channels, so the hop length is fixed by
the floorplan. M6 allows only widths of 0.032 and 0.16 um. Buses at 0.16 um
(R6) and buses at 1x width with 0.16 um spacing (R7) both stalled in the
detailed router's first pass (76,512 violations left after 27 minutes) and
were stopped. A reserve on M6 over the slices spreads the bus out instead:

=========  ============  ==========  ====================  =============
run        M6 reserve    setup (ps)  slew over 320 ps      worst slew
=========  ============  ==========  ====================  =============
R5         10%           -162.4      364                   573 ps
S50        50%           -37.1       61                    441 ps
S55        55%           +27.6       21                    410 ps
S60        60%           +15.8       31                    410 ps
S75        75%           -137.1      149                   531 ps
=========  ============  ==========  ====================  =============

The response is not smooth, since each reserve moves the detours of the whole
bus. 60% went into the flow (R8 in build/layout/helm_cfg).

The clock trunk's rule asks twice the width on M6 and M7, which their width
tables do not allow: the router drew every M6 and M7 segment of the trunk
nets at the default rule (tapered in the DEF), so on those layers the trunk
is an ordinary wire. The routing check passed.

Sign-off on R8
--------------

``signoff run signoff/helm_cfg.toml --only timing,routing,electrical``::

    PASS  parasitics   3 of 3 items passed, 146 s
    FAIL  electrical   7 of 13 items passed, 147 s
            fail slew/func/SS: 31 pins over; worst bus_repeater1172/A 0.4102 ns (at most 0.32),
                 bus_repeater67/A 0.4012 ns (at most 0.32)
            fail slew/func/TT: 25 pins over; worst bus_repeater1172/A 0.3997 ns (at most 0.32)
            fail slew/func/FF: 25 pins over; worst bus_repeater1172/A 0.3957 ns (at most 0.32)
            (shift mode alike)
    PASS  slack        45 of 45 items passed, 147 s
    PASS  corners      11 of 11 items passed, 147 s
    PASS  routing      5 of 5 items passed, 190 s
    FAIL  clocks       14 of 16 items passed, 514 s
            fail slew/func/TT: 71.058 ps (at most 60), u_loader.beat_data[38]$_SDFF_PP0_/CLK;
                 83 of 1334 pins over
            fail slew/shift/TT: (alike)
    PASS  exceptions   3 of 3 items passed, 514 s
    PASS  constrained  19 of 19 items passed, 515 s
    PASS  sdc          21 of 21 items passed, 532 s
    figures: wire_length_um=5.1618e+05 period_ns=1.0582 setup_slack_ns=0.01577
             hold_slack_ns=0.00423 timed_endpoints=20925
    SIGNOFF FAIL helm_cfg (not signed off): 7 passed; failed: clocks, electrical

Setup at SS is met by +15.8 ps and hold at FF by +4.2 ps, and the port
registers pass the clocks check's skew item. Two checks still fail. The
electrical check fails on 31 repeater inputs of the fill bus, where the spread
left some bits on neighbouring tracks. The clocks check reads 71 ps of clock
slew at TT (limit 60) on 83 pins, the loader's beat and low-half registers in
the crowded strip east of the fill buffers, whose leaves stand up to 60 um
away for want of free rows there. Drc, ir and the rest of the full sign-off
were not run.

Next: give the hops that sign-off's timer reads over 320 ps a spacing rule and
route them again on the routed design (a few dozen nets, where the rule on
all 1,274 stalled the router), with the list taken from OpenROAD's timer,
since the layout tool's own does not see these slews. For the clock slew, make
room for leaf buffers in the east strip (a keep-out for them, or a lower
density in the loader's region, which means placing the top again). The fast-corner hold
margin of +4.2 ps leaves nothing for the B0 ECO.

.. image:: p5-helm_cfg-route.png
   :width: 600

The routed top of R8 (slices west to east, the top's region with its three
SRAMs at the east end, buses on M6 over the slices).

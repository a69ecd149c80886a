P7: the top's VSS drop and clock slew
=====================================

Run P6 left two items of the top open at A0 that belong to the flow rather
than to the buses: a static drop on VSS of 2.05% and a clock slew of 71 ps at
the typical corner. This run changes the grid and the clock-tree step, takes
the top once more from the floorplan through routing (4 threads, synthesis
netlist build/synth/helm_cfg/helm_cfg.v, slice views of P4), and signs off
``ir``, ``clocks``, ``electrical`` and ``slack`` on the result.

Static drop on VSS
------------------

Sign-off feeds each supply over its M9 straps and counts each slice at the
power of its own sign-off run (50.3 mW). The solver hangs a slice's current on
the middle and both ends of every M5 strap in its pins. Most of the drop is
then the slice's own M5, from those points to the nearest via stack of the
top. In P6 the core grid's M8 pairs stood at 4.32 um (VSS) and 7.52 um (VDD)
and every 21.6 um above. The slices start at 6.48 um, so the lowest VSS strap
fell short of them, and each slice's VSS straps hung 19 um below their first
via stack at 25.9 um. VDD had a stack within 5 um of both ends. The current
maps of P6 show it: on VDD, 48 of slice 1's 74 mA climbed the stacks at
7.5 um, while on VSS the largest share (31 mA) climbed at 69 um from the
middle of the straps. VSS read 14.4 mV at every slice, VDD 5.1 mV.

The M8 pairs now start at 5.4 um above the core edge instead of 2.16, so a
VSS strap crosses the slices' south end (7.56 um) and a VDD strap their north
end (118.76 um). Strap count, widths and via arrays stay as they were. We
tried this first on P6's routed top, with the grid rebuilt in OpenROAD and the
sign-off's power per instance, where VSS fell to 1.27% and VDD rose to 1.34%.
The peak had moved into the top's own region, to 24 clock buffers within
3 um of the descriptor table's south-west corner, which the next section
explains.

Clock slew at TT
----------------

The regions of the top's own logic (flow/helm_cfg/regions.tcl) act as fences.
In P6's tree database 4,761 members of their groups stood inside them and not
one other cell. Clock, hold and repair buffers join no group, so the leaf
buffers of the top's tree were legalized outside the regions, most of them in
the two free pockets beside the descriptor table (x of about 1,100 and
1,116 um), up to 100 um from their registers. The loader's beat registers hung on leaves that drove 19 registers
over 60 to 75 um of wire. The east strip itself was only about 20% full, so
crowding was not the cause that run P5 assumed.

cts_pre.tcl now deletes the regions and their groups before the tree is
built. Placement has used them by then, and the detailed placements after the
tree only legalize. The tree step then reads as follows (the layout tool's
own figures).

==============================  =============  =============
tree step                       P6             P7
==============================  =============  =============
skew of core_clk                95.8 ps        11.6 ps
largest slew at a register      164.9 ps       23.5 ps
clock wire                      8,417 um       5,641 um
gated registers off the mean    36 to 66 ps    within 1 ps
hold buffers at the tree        929            754
==============================  =============  =============

Sign-off
--------

``signoff run signoff/helm_cfg.toml --only ir,clocks,electrical,slack``::

    PASS  slack        45 of 45 items passed, 114 s
    OPEN  electrical   7 of 13 items passed, 114 s
            fail slew/func/SS: 33 pins over; worst bus_repeater170/A 0.4209 ns (at most 0.32),
                 bus_repeater79/A 0.419 ns (at most 0.32)
            fail slew/func/TT: 30 pins over; worst bus_repeater170/A 0.4103 ns (at most 0.32)
            fail slew/func/FF: 29 pins over; worst bus_repeater170/A 0.4059 ns (at most 0.32)
            (shift mode alike)
    PASS  ir           2 of 2 items passed, 434 s
            drop/VDD 1.0609 % (at most 1.5), 7.43 mV at u_slice0 (130.956, 63.72)
            drop/VSS 0.87186 % (at most 1.5), 6.1 mV at bus_repeater126 (813.078, 104.76)
    PASS  clocks       16 of 16 items passed, 545 s
            slew/func/TT 15.616 ps (at most 60), u_regs.stage[24]$_SDFFE_PP0P_/CLK; 0 of 1334 pins over
            port_skew/func/SS/core_clk 0.018374 ns (at most 0.05291)
    figures: period_ns=1.0582 setup_slack_ns=0.053528 hold_slack_ns=0.007981
    SIGNOFF PARTIAL helm_cfg (not signed off): 3 passed; open: electrical

``--only grid,macros,routing,placement`` on the same layout passed all four.

=================================  ====================  ====================
figure                             P6                    P7
=================================  ====================  ====================
drop on VSS                        2.05% (14.4 mV,       0.87% (6.1 mV,
                                   slices)               channel east of
                                                         slice 2)
drop on VDD                        1.28% (8.9 mV,        1.06% (7.4 mV,
                                   clock buffers)        slices)
drop at the slices, VSS / VDD      14.4 / 5.1 mV         5.2 / 7.4 mV
clock slew at TT                   71.1 ps, 83 pins      15.6 ps, none
                                   over                  over
setup at SS                        +15.8 ps              +53.5 ps
hold, worst mode and corner        +4.2 ps               +8.0 ps
port registers off mean, SS        -17.6 / +30.3 ps      -7.2 / +16.9 ps
port registers off mean, FF        -10.2 / +18.1 ps      -3.4 / +11.7 ps
flat timing, hold at FF            -11.1 ps              +2.1 ps
flat timing, setup at SS           +31.3 ps              +50.3 ps
hold buffers in the routed top     9,706                 7,711
global-route overflow              558 edges             582 edges
router DRC                         0                     0
design area                        126,017 um2           125,847 um2
bus slew, pins over 320 ps (SS)    31, worst 410 ps      33, worst 421 ps
=================================  ====================  ====================

The port-register rows are the project's skew check on the routed top
(window 50.9 ps), and the flat rows its flat timing over both levels. Both
passed. The flat hold misses of P6, at the top's input registers and at
slice 3's ``ldst_in`` stage, do not appear with the new tree. This flat run
used the script as it stood before its port-reference fix. That fix, made at
the same time on P6's databases, found the cause of P6's difference between
the flat and the top-only readings: flat, the slices' registers moved the port
reference 20 ps earlier. The rows for ``ir``, ``clocks`` and flat timing are
gone from signoff/pending.

Open and unchecked
------------------

- ``electrical`` stays open. The new tree and grid moved the fill bus's
  detours, and the count of repeater inputs over the limit went from 31 to
  33 (worst 410 to 421 ps). The cure for these hops is still to come.
- ``drc``, ``lvs`` and the rest of the full sign-off were not run on this
  layout. The M8 straps moved, so the next DRC run of the top covers them.
- The regions still fence out the buffers that placement's repair adds. The
  pockets beside the table held 279 rebuffer cells in P6 and hold 137 now.
  Whether that costs timing was not studied.
- The top's drop counts each slice at the power that the slice's own sign-off
  report gives. Without that report the slices draw nothing, and a first run
  here read 0.86% on VSS that way. That run was discarded.

.. image:: p7-helm_cfg-route.png
   :width: 700

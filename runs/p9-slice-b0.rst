P9: slice B0 by timing ECO
==========================

B0 runs the core clock at 983.04 MHz (1,017.25 ps). We start from the slice
that signed off at A0 in run P8 (setup +7.6 ps at SS, hold +10.0 ps at FF) and
change it only by ECO rounds on its routed database, as eco/README.rst
describes. The RTL, constraints and layout scripts of A0 are untouched.

Starting point
--------------

Timed at the B0 period on wires extracted as sign-off extracts them, the A0
slice misses setup by 2.7 ps at 21 ends. The period is 41 ps shorter, but the
miss is small because every failing path starts at an input port, whose
budget is a share of the period and shrinks with it. Register-to-register
paths still have 66.5 ps in hand at B0. The failing ends are 18 fill-bus data
registers, one issue register and the scan inputs of two registers. Each path
runs through the port's buffer and, on most, one to three hold buffers:

::

    fill_data[186] (in)                    11.78 1078.73 ^
    input98/Y (HB1xp67_ASAP7_75t_R)        42.11 1120.84 ^
    hold5899/Y (BUFx2_ASAP7_75t_R)         32.82 1153.66 ^
    hold8770/Y (BUFx2_ASAP7_75t_R)         25.83 1179.49 ^
    hold5900/Y (BUFx4_ASAP7_75t_R)         33.32 1212.80 ^
    fill_data_q[186]$_DFF_P_/D                   1212.89   data arrival time
                                                  -2.71   slack (VIOLATED)

Round 1
-------

The hold buffers are needed at the fast corner, so the round makes these
paths faster without taking any hold slack in the slice under 9 ps. It swaps
cells on the failing paths from RVT to LVT, one cell at a time, choosing the
swap that gains the most setup at each end, until every end has 8 ps of setup
slack. Taking the ends under 8 ps rather than under 0 leaves the same setup
margin as the routed flow keeps at A0. 90 cells were swapped: 80 port buffers
(69 of them HB1xp67) and 10 hold buffers. A swap keeps the footprint and pin
shapes, so no cell moved and no wire was routed again. No SLVT cell was
needed, and no setup end was left over.

==============================  ===============  ===============
figure (B0 period)              A0 database      after round 1
==============================  ===============  ===============
setup WNS, SS                   -2.7 ps          +8.0 ps
setup TNS, SS                   -27.0 ps         0
ends failing setup              21               0
hold WNS, FF                    +9.9 ps          +9.9 ps
cells swapped (RVT to LVT)      0                90
cells added or moved            0                0
touched, of 13,179 instances    0                90 (0.68%)
SLVT share                      0%               0%
LVT cells                       917              1,007
==============================  ===============  ===============

The limit for all rounds together is 3% of the slice's instances, 395, so 305
remain for later rounds. The equivalence checker proved the round's netlist
equal to A0's routed netlist in 3 s, register by register with the scan
chains included and the eight SRAMs compared at their pins.

Sign-off
--------

The B0 configuration, signoff/helm_slice_b0.toml, includes the locked limits
of the slice, tightens the core clock to 1.01725 ns with a named entry, and
passes the period to the SDC as ``CORE_PERIOD_PS``. Its [frozen] table holds
the result to A0's DEF in logic, ports, pins, pin order, outline, clock tree
and placement.

The first whole run failed on three checks. Power and IR could not run,
because the workload bench still ran the clock at design.json's A0 period of
1.058 ns. The configuration now passes ``+period_ns=1.01725`` to the workload,
which the bench reads ahead of the default. The record check failed because
runs/signoff.csv had no rows for the B0 configuration, so the second whole
run was made with ``--record``. It passed:

::

    PASS  frozen       7 of 7 items passed, 111 s
    PASS  slack        36 of 36 items passed, 384 s
    PASS  clocks       10 of 10 items passed, 735 s
    PASS  drc          3 of 3 items passed, 1453 s
      pass setup/func/SS: 0.008098 ns (at least 0), fill_data[34] to fill_data_q[34]$_DFF_P_/D
      pass hold/func/FF: 0.009969 ns (at least 0), ldst_in[56] to ldst_stage[56]$_DFF_P_/D
      pass port_skew/func/SS/core_clk: 0.014529 ns (at most 0.050863)
      pass slew/func/SS: 0 pins over; worst rebuffer6957/A 0.3172 ns (at most 0.32)
    frozen: cells_added=0 cells_removed=0 cells_resized=90 cells_moved=0 nets_rerouted=0
    SIGNOFF PASS helm_slice_b0: 28 passed; not applicable: antenna, rebuilt,
                 levels, goals, faults, record

=============================  ==============  ==============
figure                         P8 (A0)         P9 (B0)
=============================  ==============  ==============
period                         1,058.2 ps      1,017.25 ps
setup slack, func, SS          +7.6 ps         +8.1 ps
hold slack, func, FF           +10.0 ps        +10.0 ps
port-register skew             14.5 ps         14.5 ps
power (workload)               49.7 mW         50.7 mW
static IR drop (VSS)           0.51%           0.53%
=============================  ==============  ==============

Views for the top
-----------------

The slow, typical and fast Liberty views and the LEF of B0 are written from
the ECO database at the B0 period (make eco-helm_slice-b0-views). Because the
swapped port buffers are faster, the fast view's hold requirement rose by 2 to
17 ps, depending on the slews, at the 90 input pins whose paths changed, and
their setup requirement fell. The slice still meets hold there with the
budget's zero minimum delay, and the flat run below finds 19.1 ps of hold at
these ends, but the top's own B0 timing must read the B0 views.

Flat timing
-----------

We timed the four B0 slices flat inside the routed A0 top, at the B0 period,
with the project's flat timing script (each level's netlist, its parasitics
extracted by the layout tool, the slice's read at every instance). The top
itself has no B0 database yet, so this is a check of the slices and their
ports, not of the top.

=================================  ==============  ==============
figure (flat, B0 period)           A0 slices       B0 slices
=================================  ==============  ==============
setup WNS, func, SS                +23.8 ps        +23.8 ps
hold WNS, func, FF                 +8.6 ps         +8.6 ps
hold WNS, shift, FF                +1.9 ps         +1.9 ps
hold inside a slice, func, FF      +13.0 ps        +13.0 ps
setup inside a slice, func, SS     over +40 ps     over +40 ps
fill and issue ends, setup, SS     +105.1 ps       +105.1 ps
fill and issue ends, hold, FF      +19.1 ps        +19.1 ps
=================================  ==============  ==============

The worst ends of the whole hierarchy are in the top, and the slices' worst
hold end is an ``ldst_stage`` register that the round did not touch. The top
drives the fill bus far earlier than the slice's budget assumes, so the swaps
changed none of the worst figures.

Not checked
-----------

The flat run is not a make target, because it needs the top at B0, and its
figures come from the layout tool's extraction rather than sign-off's. The
SRAMs have typical views only, so paths through them and the power figures are
estimates.

.. image:: p9-helm_slice-b0-route.png
   :width: 600

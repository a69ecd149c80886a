P1: first placement of both levels
==================================

Flow commit 52c725a, RTL commit 459ec00 (slice) and the top RTL as of
6547b09. A0 period 1,058.2 ps, slow corner, ideal clocks, scan flops and clock
gates in, 4 threads.

This was the first run of the designed floorplans: the slice at 2.4:1 from the
synthesized area, the SRAMs in four mirrored columns, pins by interface and
edge, M1/M2 rails with M5 straps, scan swapped after the floorplan and
stitched after a first global placement. The top held the four slices in a row
with 10 um channels and its own region at the east end.

Results
-------

=========  ====================  ========  =======  =========  ===========
level      stage                 WNS (ps)  TNS      hold (ps)  utilization
=========  ====================  ========  =======  =========  ===========
slice      global placement      +26.4     0        +17.3      48.5%
slice      placement repair      +108.7    0        +20.1      49.5%
top        global placement      -463.4    -29,470  +43.9
top        placement repair      +11.6     0        +37.4
=========  ====================  ========  =======  =========  ===========

Scan: the slice has 4 chains of 725, 725, 724 and 725 flops, all on ``clk``.
The top has 2 core chains of 564 flops and 1 APB chain of 113; the 10
synchronizer flops are on no chain.

Hop to slice 0
--------------

The path from the top's issue register to the capture flops in slice 0 is the
plan's 900 um hop. After global placement it missed by 173.2 ps (arrival
1,086.8 ps). After repair it met with 13.7 ps (arrival 870.5 ps), of which the
slice's placed timing view gave 164 ps of setup at its issue pins, against the
plan's 730 ps for the whole hop. At B0 it would miss by about 27 ps.

Two causes were read from the paths. The slice's input budget for the issue
bus was 66% of the period, so the placer moved the capture flops west toward
the SRAM enables they feed, and the slice took 164 ps of the hop. The repeaters
were small (BUFx2 and BUFx3, about 80 ps a stage). The top's logic also
landed in the channel east of slice 3 and around its SRAMs rather than in the
planned arrangement, since nothing held it there.

Fixes taken into the next run (P2): the slice's input budget for the issue and
fill buses was tightened so that the capture flops stay at the east edge,
regions hold the loop controller at the south of the top's region by
``array_exit`` and the loader by the AXI pins, and the buses get larger
repeaters.

Not checked in this run: clock tree, routing, fast-corner hold, DRC, IR drop.

.. image:: p1-helm_slice-place.png
   :width: 600

.. image:: p1-helm_cfg-place.png
   :width: 700

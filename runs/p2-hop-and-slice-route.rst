P2: the hop to slice 0, and a first routing of the slice
========================================================

Flow of commits 72a7ba1 and d638bed; top RTL of 6547b09 (the hop) and slice
RTL of 459ec00. A0 period 1,058.2 ps, B0 1,017.25 ps, slow corner,
4 threads. The hop figures are at placement with ideal clocks and the slice's
placed timing view.

The hop
-------

Run P1 left the hop from the issue register to slice 0 at +13.7 ps at A0,
about -27 ps at B0. Its worst path then ran through 14 BUFx2 repeaters of
about 60 ps each, strung along the strips by repair, and the slice's view
charged 144 ps of setup at its issue pins because its capture flops sat well
west of the east edge.

Fixes: one BUFx12f repeater in each channel on all 316 nets into the slices
and 16 out of them (1,274 repeaters), inserted after the first placement,
legalized and kept from repair, so that the timing-driven placement works
around them; these nets and ``rst_n`` are held to M6 and M7. Regions built
from the SRAM positions hold the loop controller at the south-west of the
top's region by ``array_exit``, the loader beside the fill buffers and the APB
side with the core registers at the north. The slice keeps 13 to 25% of the
period for its capture flops, which now sit at the east edge.

=============================  ==========  ==========
figure                         P1          P2
=============================  ==========  ==========
hop arrival at slice 0         870.5 ps    607.2 ps
hop slack, A0                  +13.7 ps    +354.9 ps
hop slack, B0                  about -27   +314.0 ps
slice setup at its issue pins  144 ps      53 to 66 ps
top WNS, A0 / B0               +11.6 / -   +122.4 / +81.4 ps
top hold WNS                   +37.4 ps    +28.5 ps
=============================  ==========  ==========

The worst hop path at B0 after the fix (excerpt of the placed report)::

    u_loop.issue_valid/QN (SDFHx1)        110.13  110.13
    _05050_/Y (INVxp33)                    87.33  197.46
    bus_repeater1177/Y (BUFx12f_L)         49.95  247.41
    bus_repeater1178/Y (BUFx12f_L)        124.13  371.54
    bus_repeater1179/Y (BUFx12f_L)        124.24  495.78
    bus_repeater1180/Y (BUFx12f_L)        111.27  607.05
    u_slice0/issue_valid                           607.19
    library setup time                    -66.11  921.14
    slack (MET)                                   313.96

Slice clock tree and routing
----------------------------

=====  ===============================================  ======================================
run    change                                           result
=====  ===============================================  ======================================
C1     SRAMs on one buffer from the clock root          SRAMs at 463 ps, flops at 167 to 270;
                                                        setup -149.7, hold -208.3 ps; 2,966
                                                        hold buffers (limit); overflow ~10,000
C2     SRAM clock as a chain from the east              SRAMs 76 to 335 ps, 1,232 hold
                                                        buffers; setup -146.5 ps at the fill
                                                        clock gate's enable
C3     capture budget 20%, capture region               after the tree: setup +0.7, hold
                                                        -1.9 ps; overflow 9,521
R1-R3  taller south strip, ``ldst_in`` buffers and      overflow 6,886, 5,772, 2,881
       capture flops moved
R4     route reserve 15%, no horizontal routes over     overflow 793, WNS -26 ps
       the SRAMs' north margin
R5     SRAMs back on the tool's tree                    overflow 798, setup -51.9, hold -29
R6     chains end by their ``scan_out``                 overflow 1,219, setup -25 ps
pass2  capture budget 25%, clock-gate allowance 9%      tree: setup -13.4, hold +8.8 ps,
                                                        insertion 276 to 304 ps, skew 27.7 ps;
                                                        global route 632 overflow, setup
                                                        -3.9; detailed route 26 violations
                                                        (6 shorts) after 3 calls
=====  ===============================================  ======================================

Runs R1 to pass2 grew the south strip from 15.5 to 22 um, which made the slice
2.24:1 at 45%. That breaks the required outline (about 2.4:1 at 48%), so the
change was not kept, and the floorplan went back to the derived 260.9 x 110.2
um core.

Diagnosis: the south strip is the only way west past the SRAM columns, since
the SRAMs block M1 to M4 and M5 runs north and south. Under each column it
carried both the fill bus going west and that column's 256 ``cfg_word`` bits
moving sideways from the read registers in the channel to pins under the
SRAM. The remaining violations sit where the SRAM pins meet the bottom of the
channels. The extraction refused the layout with shorts in it (RCX-0577), so
the run wrote no GDS, parasitics or routed views.

Next: pins of each part under the channel that holds its registers, a path of
its own for the fill bus north of the SRAM stacks, and a keep-out at the
bottom of the channels, all within the required outline.

.. image:: p2-helm_slice-route.png
   :width: 600

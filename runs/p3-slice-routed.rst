P3: the slice routed clean in the required outline
==================================================

Flow of commit c66ee0a, slice RTL of 459ec00, the synthesized netlist of that
RTL. A0 period 1,058.2 ps, corners SS and FF, 4 threads. Runs r1 to r11 were
made in turn, each from the findings of the one before.

Run P2 had routed the slice only by growing its south strip, which broke the
required outline. The first global route of this series showed why the strip
was crowded: the fill bus crossed column 3 with 257 nets, and under each column
83 to 126 nets ran sideways, most of them ``cfg_word`` bits moving from the
read registers in a channel to pins under the SRAM beside it.

Changes, all inside the derived 260.9 x 110.2 um core (2.37:1, 47.75%):

- The vertical space is shared by track demand: a north margin of 8.1 um for
  the fill bus (380 tracks for 266 nets), a gap of 1.06 um between the banks,
  and a south strip of 7.4 um (354 tracks for about 40 nets crossing). The
  counts are written in flow/helm_slice/floorplan.tcl.
- ``cfg_word`` part ``j`` now leaves on M3 under its own channel, so its bits
  run straight south from the read registers.
- The fill pins sit at the north end of the east edge, with the capture flops
  and the fill clock gate in the north-east corner.
- Stacked flush, bank 1's lowest read pin lay one track above bank 0 and
  shorted in every column (12 of P2's 26 violations), hence the bank gap.
- Rows stop 2.16 um from the SRAM sides, the ``ldst_out`` port buffers are
  held in the strip, and M5 pins keep a pitch from the wide straps (P2's six M5
  spacing faults).

Two faults of the flow itself were found on the way. After extraction the
timer saw no routed wires until they were written and read back as SPEF
(LPN-0014), so runs r4 and r6b reported timing without wires; the final
timing and the views now write and read the SPEF. Repair after routing had run
on that unwired timing in r10 and undersized the fill bus (-209.4 ps); the
post-route step is now a hold-only repair on extracted wires with a 5 ps
margin.

=====  =====================================  ==============  =============  ======================  ====  ====
run    change                                 stage           WNS slow (ps)  hold (ps)               GR    DR
=====  =====================================  ==============  =============  ======================  ====  ====
r1     new floorplan                          global route    -3.4           fast -5.4 at the tree   208   -
r3     M3 reserve 10%                         detailed route  -3.5 (GR)      met                     0     0
r5     synthesis netlist                      final           +18.8          fast -8.5               5     0
r7     halo 3.24 um                           final           unwired        unwired                 0     3
r10    repair on unwired timing               final           -209.4         fast -0.6               0     0
r11    hold-only repair on extracted wires    final + views   +8.3           slow +27.4, fast +4.9   0     0
=====  =====================================  ==============  =============  ======================  ====  ====

GR is the global-route overflow and DR the router's violations. r11 has 133
clock buffers and 1,550 hold buffers, an area of 14,418 um2, and register
clock latencies of 241 to 314 ps at the slow corner and 147 to 190 ps at the
fast one (extracted, derates in). The whole flow takes 6 min 45 s from the
netlist, 4 min 20 s of it in detailed routing.

The top was placed again on the routed slice's views: WNS +63.6 ps at A0 and
+22.7 ps at B0, hold +51.7 ps, and the hop to slice 0 at +275.2 ps (A0) and
+234.3 ps (B0). The routed view now carries the slice's clock latency at its
``clk`` pin (-236.4 ps) and 74.8 ps of setup, where the placed view had none.
The worst path of the top is now its own logic
(``u_loader.u_fifo.write_pointer[8]``).

Not checked by this run: the sign-off command's own judgement, which is run P4.

.. image:: p3-helm_slice-route.png
   :width: 600

.. image:: p3-helm_cfg-place.png
   :width: 700

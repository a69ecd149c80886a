P10: the top's grid via stacks, and the top at B0
==================================================

Run P8's DRC of the top found two rule classes beyond a stock block's, both
at the grid's via stacks between the 0.12 um M5 straps and the 1.6 um M8
straps: 994 markers of M6.W.2 (M6 at most 640 nm across its direction) and 27
of V7.M7.EN.1 (V7 enclosed by M7 on two opposite sides by 11 nm). The grid
generator sized each stack's M6 and M7 pads to the whole crossing, 0.054 by
1.536 um, so every M6 pad stood 1.5 um tall. The markers showed only in the
windows that the deck drew over the east strip, but every such stack had the
pads.

The stacks from M5 to M8, in the core grid and in the slices' macro grid, are
now held to eight rows of cuts (``add_pdn_connect -max_rows 8``). The pads
come out 0.6 um tall, and the M7 pad then encloses the end V7 cuts too. Strap
widths, pitches and offsets stay as they were. The top was laid out again
from the floorplan (8 threads, about 4 minutes), with the slice and netlist of
run P8.

=================================  ====================  ====================
figure                             P8                    P10
=================================  ====================  ====================
DRC classes beyond a stock block   M6.W.2 994,           none
                                   V7.M7.EN.1 27
static drop VDD / VSS              1.05% / 0.87%         1.29% / 1.22%
setup SS / hold FF (flow)          +69.5 / +6.9 ps       +49.2 / +11.5 ps
router violations                  0                     0
bus slew, pins over 320 ps (SS)    51, worst 545 ps      28, worst 417 ps
=================================  ====================  ====================

A0 sign-off
-----------

The top's whole run, ``signoff run signoff/helm_cfg.toml --record`` (``-j 7``,
about 65 minutes), on the layout built by commit ad0fb5b::

    PASS  slack        42 of 42 items passed
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 28 pins over; worst bus_repeater347/A 0.4167 ns (at most 0.32)
    PASS  ir           2 of 2 items passed   (VDD 1.2947 %, VSS 1.218 %, limit 1.5 %)
    PASS  clocks       16 of 16 items passed (clock slew 16.9 ps)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 310 of the die's 1547 windows; --seed draws others
            note: 73519 markers lie in 16 rules that stock blocks break too, and are not judged
    figures: ... power_mw=221.07 period_ns=1.0582 setup_slack_ns=0.050349 hold_slack_ns=0.011471
    SIGNOFF OPEN helm_cfg (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The figures are in runs/signoff.csv. The project's checks on the same
databases passed: scan shift through all 19 chains, four-state reset, the
reset pipeline, the counter, SLVT share (0%), utilization, the port-register
skew, and flat timing (setup +49.2 ps at SS, hold +11.4 ps at FF, both
modes).

B0 of the top
-------------

The top's own paths keep their margin at B0, and its ports' budgets are
shares of the period, so the routed A0 top meets the B0 period against the
slice's B0 views (run P9) without a round of its own. Its B0 layout is a copy
of A0's (``make eco-helm_cfg-b0``), and signoff/helm_cfg_b0.toml times it at
1.01725 ns with the same locked limits and a [frozen] table against A0's DEF.
Flat timing at B0 (``make checks-flat-timing-b0``: the ECO'd slice in every
placement, the routed top, the SDC at the B0 period) read setup +28.8 ps at SS
and hold +6.9 ps at FF on P8's top, and passed in both modes.

The first B0 run on a plain copy of A0's GDS failed LVS, since that GDS
carries the A0 slice's drawing and the configuration names the B0 slice's.
The B0 top is now A0's database streamed again by the stock flow with the B0
slice's GDS. Its [frozen] check refused A0's DEF as a start, because the B0
DEF is the same file, and the check cannot read the layout tool's database,
so the start is A0's routed netlist (logic, ports, netlist and clock tree).
The whole B0 run, ``signoff run signoff/helm_cfg_b0.toml --record``::

    PASS  frozen       4 of 4 items passed
    PASS  slack        42 of 42 items passed
    OPEN  electrical   7 of 13 items passed   (the same 28 pins as at A0)
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    figures: ... power_mw=225.55 period_ns=1.0172 setup_slack_ns=0.029931 hold_slack_ns=0.011471
    SIGNOFF OPEN helm_cfg_b0 (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record

Flat timing at B0 on this layout (``make checks-flat-timing-b0``) read setup
+28.8 ps at SS and hold +11.4 ps at FF, and passed in both modes.

Open and unchecked
------------------

- ``electrical`` at both steppings: 28 repeater inputs over 320 ps at SS,
  worst 417 ps, all bus hops across a slice. The count moves with each
  routing (31, 33, 51 and 28 in runs P6 to P10), which shows how close to the
  limit the long hops are, and the cure is still open.
- The SRAM views are typical only, so the slack of every path through an
  SRAM is an estimate at both steppings.

.. image:: p10-helm_cfg-route.png
   :width: 700

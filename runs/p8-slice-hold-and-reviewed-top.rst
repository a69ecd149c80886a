P8: slice hold margin, and the top on the reviewed RTL
======================================================

Two changes met in this run. The slice got more hold margin at the fast
corner, because flat timing reads hold inside a block 4 to 6 ps worse than the
block alone and run P4 left only 0.3 ps. The top's RTL changed for review
findings R17, R21 and R22 (commit 65f1063), so the top was synthesized again
and laid out from the floorplan with the grid and clock-tree fixes of run P7.

Slice
-----

The flow's own extraction read the ``ldst_in`` stage's clock branch 4.5 to
7.5 ps fast, so the flow met hold by 5 ps where sign-off found 0.3 ps. Routed
wires are now extracted in OpenROAD with the sign-off's rules and read back
for the routed repair, the final timing and the views, and the flow's reading
then matched sign-off to 0.1 ps. The routed hold margin went from 5 to 10 ps,
and setup is repaired to 8 ps after the hold padding. The margin after the
tree stays at 5 ps: at 10 ps the first attempt left fill-bus ends 1.3 ps short
of setup. The slice was routed again from its global route with the committed
scripts (8 threads), and its floorplan, pins and LEF are unchanged.

=============================  ==============  ==============
figure                         P4              P8
=============================  ==============  ==============
setup, func, SS (sign-off)     +11.3 ps        +7.6 ps
hold, func, FF (sign-off)      +0.3 ps         +10.0 ps
hold, func, SS                 +20.9 ps        +37.8 ps
hold buffers                   1,550           1,944
standard-cell area             1,854.2 um2     1,885.6 um2
router violations, DRC         0, 0            0, 0
clock skew, insertion          29.0, 279.2 ps  29.0, 279.1 ps
=============================  ==============  ==============

Top
---

The top's synthesis on the reviewed RTL has 5,190 cells (5,001 before) and
meets its clock by +82.9 ps with ideal clocks. A first draft of the exit
clear summed the wrap history behind the launch multiplexer and missed by
15.6 ps; the clear masks are now formed from the controller's own flops a
cycle ahead. The layout ran from the floorplan to GDS at 8 threads in about
eight minutes, with the M8 offset and the tree of P7 and the slice views of
this run. The router ended with 0 violations, and the flow's final timing on
the OpenROAD extraction reads setup +69.5 ps at SS and hold +6.9 ps at FF.

Sign-off
--------

The slice's whole run, ``signoff run signoff/helm_slice.toml --record``, on
the layout built by commit 7a88a2d::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 65 of the die's 324 windows; --seed draws others
    figures: ... power_mw=49.74 period_ns=1.0582 setup_slack_ns=0.007575 hold_slack_ns=0.009969
    SIGNOFF PASS helm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are in runs/signoff.csv. The mutation check met its bars with
three survivors, each a change that no test at the pins can see: the write
enable's guard against a read in the same cycle (the top never issues both,
and an assertion in the slice watches for it), the reset of ``issue_valid_q``
(the top's issue valid is low by then), and a read clock gate forced open
(power only).

The top's run left out ``drc``, which ran on its own (see below), with
``--out build/signoff/helm_cfg_p8``, on the layout built by commit 7a88a2d
from the RTL of commit 65f1063::

    PASS  slack        44 of 45 items passed
    FAIL  crossings    8 of 9 items passed
            fail other/rst_n: rst_n, u_slice0.rst_n, ...: matches no crossing that an earlier entry has not taken
    FAIL  slack        44 of 45 items passed
            fail removal/shift/FF: -0.004839 ns (at least 0), rst_n to u_core_reset.stage1_n$_DFF_PN0_/RESETN
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 51 pins over; worst bus_repeater180/A 0.5454 ns (at most 0.32)
    PASS  ir           2 of 2 items passed         (drop 1.05%, 7.3 mV)
    PASS  clocks       16 of 16 items passed       (clock slew 16.8 ps, skew 30.0 ps)
    PASS  lvs, gatesim, mutants, coverage, bench, equiv, rtl, grid, routing, ...
    figures: ... power_mw=221.08 period_ns=1.0582 setup_slack_ns=0.069789 hold_slack_ns=0.008524

The crossing entry that named the slices' ``rst_n`` pins matched nothing once
the core reset reached them through an ordinary flop, and it was removed. The
removal miss is on the synchronizers' own flops in shift mode, where
``test_mode`` passes the reset pins around them and their outputs reach
nothing, so the shift SDC no longer times their release (commit 8ad87fe). A
rerun of ``crossings,slack,exceptions,sdc,constrained`` passed all five
(``build/signoff/helm_cfg_p8b``): setup +69.8 ps at SS, hold +8.5 ps at FF.

The project's checks on the same databases all passed: scan shift through
every chain of both levels, four-state reset on the RTL and both netlists, the
reset pipeline, the counter, SLVT share (0% at both levels), utilization, the
port-register skew (top -9.5 / +15.7 ps, slice -13.3 / +13.2 ps of the mean,
window 50.9 ps) and flat timing (setup +64.8 ps at SS, hold +8.6 ps at FF in
func, and both met in shift).

Whole run of the top
--------------------

With both fixes committed (commit 8ad87fe), the top's whole run with
``--record`` (``-j 10``, 70 minutes) on the same layout ended::

    PASS  slack        42 of 42 items passed
    OPEN  electrical   7 of 13 items passed   (51 pins at SS, worst 545 ps)
    OPEN  drc          3 of 5 items passed    (M6.W.2 994, V7.M7.EN.1 27)
    figures: ... power_mw=221.08 period_ns=1.0582 setup_slack_ns=0.069789 hold_slack_ns=0.008524
    SIGNOFF OPEN helm_cfg (not signed off): 27 passed; open: drc, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are in runs/signoff.csv. With the flat timing script reading
OpenROAD's extraction (commit 3534432), flat timing on these databases reads
setup +69.7 ps at SS and hold +6.9 ps at FF, and passes in both modes.

Open and unchecked
------------------

- ``electrical``: 51 repeater inputs over 320 ps at SS, worst 545 ps, against
  33 and 421 ps in P7. 36 are bus hops; the others are scan-enable pins in
  the loader's corner (up to 392 ps) and two repair buffers. A spacing rule on
  only the failing hops after routing was tried on P7's database in six
  variants; the best cut the count to 21, but the router's repair pushed the
  neighbouring hops over (worst 481 ps), and repeated rounds made it worse.
  The scan-enable misses were not studied.
- ``drc``, run on its own (``--only drc -j 6``, 60 minutes on 310 of the
  die's 1,547 windows)::

      OPEN  drc          3 of 5 items passed, 3602 s
              fail rule/M6.W.2: 994 of 'Max. vertical width of M6 : 640nm' at (1113.13, 93.96) ...
              fail rule/V7.M7.EN.1: 27 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
              note: 90073 markers lie in 16 rules that stock blocks break too, and are not judged

  Every marker of the two classes lies at a via stack of the grid between the
  M5 straps and the 1.6 um M8 straps, at x of 1,107.7, 1,113.1 and
  1,118.5 um; the M6 pads of those stacks are 1.54 um tall.
- The slice's mutation survivors above, and the top's three (a read clock
  gate forced open, the ``LOADS`` counter's byte-1 flag compared with a wrong
  constant, and a ``down_cycles`` load that no later state reads), are changes
  that the top's bench cannot see at the pins. The counter's is caught by the
  counter bench.

.. image:: p8-helm_slice-route.png
   :width: 600

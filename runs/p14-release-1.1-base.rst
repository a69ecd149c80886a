P14: base of release 1.1, spare cells in both levels
====================================================

Release 1.1 makes a late change of function in metal only, and release 1.0
had no spare cells to make it with. This run lays both levels out again with
spare cells, from the frozen RTL of release 1.0, and signs them off at both
steppings. It is the base on which run P15 makes the change.

The spares are clusters of 15 LVT cells (two scan flops, two NAND2, two NOR2,
two inverters, AOI21, OAI21, AO22, XOR2, a buffer and a pair of tie cells),
placed after global placement by a greedy cover of the registers and fixed
before timing repair (flow/common/spare_cells.tcl; the plan gives the
reasons). A first version placed them after the first, quick placement, before
the scan stitch. Its cover was computed on registers that the timing-driven
placement then spread: 43 slice registers ended more than 30 um from a
cluster, the worst 34.7 um, and the legalizer scattered two clusters over
30 um. Placing after the main global placement, in a free row gap that the
script finds itself, and splicing the spare flops into the chains there, left
the worst register 22.3 um from its cluster and every cluster in one row.

The run was made at commit ae08dd5 in a checkout of its own, on layouts built
by ``make layouts`` steps from that commit. The four configurations ran with
``--record``, the slices two at a time and then the tops two at a time, then
``make -k checks checks-flat-timing-b0``. All four ended SIGNOFF PASS and every
project check passed.

::

    SIGNOFF PASS helm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS helm_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS helm_cfg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS helm_cfg_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Spare cells
-----------

=======  ========  =====  =============================  ===========================
level    clusters  cells  spare flops                    register to nearest cluster
=======  ========  =====  =============================  ===========================
slice    14        210    28, on ``clk``                 median 7.9 um, worst 22.3 um
top      23        345    46, 41 on ``clk`` and 5 on     median 7.3 um, worst 14.0 um
                          ``apb_clk``
=======  ========  =====  =============================  ===========================

=====================  =====  =====
kind                   slice  top
=====================  =====  =====
SDFHx1 (scan flop)     28     46
NAND2x1                28     46
NOR2x1                 28     46
INVx1                  28     46
AOI21x1                14     23
OAI21x1                14     23
AO22x1                 14     23
XOR2x1                 14     23
BUFx2                  14     23
TIEHIx1                14     23
TIELOx1                14     23
all                    210    345
=====================  =====  =====

All are LVT. The spares are 1.58% of the slice's 13,278 cells and 1.60% of
the top's 21,563 (``make checks-spares``). The slice's floorplan, outline and die area
did not change, nor did the top's floorplan, channels, bus hops and grid.

Figures
-------

=====================  ==========  ==========  ==========  ==========  ===================
figure                 slice A0    slice B0    top A0      top B0      release 1.0 (P13)
=====================  ==========  ==========  ==========  ==========  ===================
setup, SS              +6.7 ps     +4.3 ps     +83.1 ps    +62.7 ps    +7.6, +8.1, +85.8,
                                                                       +65.4 ps
hold, FF               +8.7 ps     +8.7 ps     +9.6 ps     +9.6 ps     +10.0, +12.2 ps
static drop (e)        0.33%       0.34%       1.29%       1.32%       0.51%, 1.29%
worst signal slew, SS  257.3 ps    257.3 ps    286.9 ps    286.9 ps    317.2, 284.5 ps
clock slew, TT         51.1 ps     51.1 ps     15.8 ps     15.8 ps     42.0, 20.0 ps
port-register skew     23.3 ps     23.3 ps     21.2 ps     21.2 ps     14.5, 17.1 ps
workload power (e)     49.7 mW     50.7 mW     221.0 mW    225.5 mW    49.7, 221.2 mW
cells                  13,278      13,278      21,563      21,563      13,171, 23,231
flat timing            -           -           +78.0 ps,   +57.6 ps,   +80.5, +60.0 ps
                                               +9.6 ps     +9.6 ps
=====================  ==========  ==========  ==========  ==========  ===================

The slice's B0 round ran again on the new base with the same script and bar:
104 cells swapped from RVT to LVT (0.78% of 13,286 instances), none added or
moved, setup from -3.4 ps to +4.5 ps by the round's own timing and +4.3 ps
at sign-off, SLVT share 0%. Two fill data
ends stayed under the round's own 8 ps target, where no swap gained setup
without taking hold under its margin. Its netlist was proved equal to A0's
register by register. The top met B0 without a round.

The slice lost 0.9 ps of setup at A0 and kept 8.7 ps of hold, against the
10 ps that it aims to keep for flat timing. Flat timing at both steppings
read hold at +9.6 ps, the top's own figure, so no path inside a slice came
closer. The top has 1,668 fewer cells than in run P13, from repair that
came out differently around the fixed spares. Its setup and hold are within
3 ps of P13's.

.. image:: p14-helm_cfg-route.png
   :width: 700

.. image:: p14-helm_slice-route.png
   :width: 600

Not checked here: DRC beyond the sign-off run's own draw of windows (the
draws of release 1.1 are in the P15 record).

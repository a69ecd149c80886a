P17: release 1.2, hold cells taken back on the routed top
==========================================================

Run P16 built release 1.2's first candidate (commit a07e980). It met the hold
cell targets in number (1,376 at the top, 766 in each slice) but not the one
on ``cfg_word`` and ``ldst_out``, which allows hold cells there only at ends
that fail hold without them: six cells on four ends stayed, all put in at
global routing, that on the routed wires read +9.3 to +21.9 ps without them
(the P16 record). This run adds a step that takes such cells back on the
routed wires, and builds release 1.2 again from a clean clone at commit
c0782cd. No margin changes, and the slice is not touched.

Attempts on ``cfg_word`` and ``ldst_out``
-----------------------------------------

=========  =============================================  ==============  =========
attempt    change                                         cells on these  run
                                                          ends
=========  =============================================  ==============  =========
1          every hold repair pads only the ends under     6 on 4 ends,    P16
           its margin                                     all 6 not
                                                          needed
2          hold cells taken back on the routed wires      2 on 2 ends,    trial R1
           before the routed repair                       both needed
3          the same test again after the routed repair    2 on 2 ends,    trial R2,
                                                          both needed     P17
=========  =============================================  ==============  =========

Why the cells stayed
--------------------

The repairs after the tree and at global routing read hold on estimated
wires. Setup repair at global routing, which aims at 85 ps at the top, sped
the four ends up, the estimate then read them under the 5 ps margin of that
stage, and the repair padded them. On the routed wires they read far more.
Nothing later takes a cell out: the routed repair only adds and resizes. The
routed repair also pads an end in steps. Its log on this run:

::

    [INFO RSZ-0046] Found 877 endpoints with hold violations.
    [INFO RSZ-0132] Resized 825 instances.
    [INFO RSZ-0032] Inserted 59 hold buffers.
    ...
    [INFO RSZ-0046] Found 200 endpoints with hold violations.
    [INFO RSZ-0132] Resized 88 instances.
    [INFO RSZ-0032] Inserted 114 hold buffers.

It resizes port buffers and repair buffers to delay cells and adds buffers,
and never takes one of its changes back. After it, 114 of the cells that it
or an earlier repair had resized went back to ``BUFx2`` with their ends still
3 ps over the margin (the second pass below), so later changes on the same
paths had made those resizes unneeded.

The step
--------

flow/common/hold_recover.tcl runs on the extracted wires of the routed top,
before the routed repair and again after it (the plan, section Hold repair
from release 1.2). It tries each hold cell once, in the order of the hold its
paths would keep. A repair buffer is removed where the worst hold slack
through it, less its own delay at the fast corner, meets the routed margin of
10 ps plus a guard of 3 ps. A port buffer or repair buffer that the repair had
resized to a delay cell goes back to ``BUFx2`` where the same holds on the same
wires and setup through it stays at or above zero, and is put back otherwise.
The top's configuration sets the guard (``ROUTED_HOLD_RECOVER_GUARD = 3``);
the slice does not set it, and its layout came out byte for byte as in P16.

Its log in P17:

::

    [INFO FLW-0632] Hold cells taken back on the routed wires: 25 removed, 9 resized to BUFx2_ASAP7_75t_R, 590 kept (margin 10 ps, guard 3 ps).
    [INFO FLW-0632] Hold cells taken back on the routed wires: 38 removed, 114 resized to BUFx2_ASAP7_75t_R, 1185 kept (margin 10 ps, guard 3 ps).
    [INFO RSZ-0033] No hold violations found.

The second pass put 114 resized cells back to ``BUFx2``. The routed repair
that follows it found no end under the margin.

Before the flow, the step ran once on P16's routed top as it stood (6_final
and its extraction): 59 removed and 124 resized back, with the worst hold
unchanged at +10.1 ps and the four ends at +32.8, +32.9, +21.9 and +15.8 ps.

The check
---------

``make checks-hold-need`` (scripts/hold_need.tcl) walks back from every
``cfg_word`` and ``ldst_out`` output port through its buffers, and times each
hold cell there with and without it at the fast corner on the routed top's
extraction: a hold buffer as its paths' worst hold less its own delay, a port
buffer resized to a delay cell put back to ``BUFx2``. It fails where a cell's
end meets the top's routed margin (10 ps, read from the top's configuration)
without it.

On P16's routed top it fails, as it should:

::

    hold_need hold9451       BUFx2_ASAP7_75t_R      cfg_word[1404]   hold +43.6 ps with it, +20.2 ps taken out: not needed
    hold_need hold9450       BUFx2_ASAP7_75t_R      cfg_word[1404]   hold +43.6 ps with it, +32.2 ps taken out: not needed
    hold_need hold9453       BUFx2_ASAP7_75t_R      cfg_word[1374]   hold +43.6 ps with it, +20.3 ps taken out: not needed
    hold_need hold9452       BUFx2_ASAP7_75t_R      cfg_word[1374]   hold +43.6 ps with it, +32.3 ps taken out: not needed
    hold_need output2961     HB1xp67_ASAP7_75t_R    cfg_word[1342]   hold +43.2 ps with it, +21.9 ps as BUFx2_ASAP7_75t_R: not needed
    hold_need output6991     HB2xp67_ASAP7_75t_R    ldst_out[361]    hold +47.1 ps with it, +15.8 ps as BUFx2_ASAP7_75t_R: not needed
    hold_need: 6 hold cells on the paths to 5120 output ports (cfg_word* ldst_out*), 6 of them not needed at a 10 ps margin
    FAIL hold_need: 6 hold cells on these paths meet the margin without them

On P17's it passes:

::

    hold_need hold9451       BUFx2_ASAP7_75t_R      cfg_word[1404]   hold +32.7 ps with it, +9.2 ps taken out: needed
    hold_need hold9453       BUFx2_ASAP7_75t_R      cfg_word[1374]   hold +32.7 ps with it, +9.2 ps taken out: needed
    hold_need: 2 hold cells on the paths to 5120 output ports (cfg_word* ldst_out*), 0 of them not needed at a 10 ps margin

Without its cell each of the two ends reads +9.2 ps, under the 10 ps routed
margin that the flow holds every end to; they meet hold (0 ps) without it.
The check takes out one cell at a time. It would flag both of two cells on
one end where either alone would do, as on P16's ``cfg_word[1374]`` and
``[1404]``, but it does not look for a smaller cell: a ``BUFx2`` counts as
needed where its end misses the margin without it, even if a smaller delay
would meet it.

Trials
------

Both trials started from P16's global-routed top (5_1_grt.odb), which P17's
clean build reproduced, and reran detailed routing and the steps after it:

=========  ==============================================  ======  ========  =========
trial      change                                          hold    setup     hold
                                                           cells
=========  ==============================================  ======  ========  =========
P16        release 1.2's first candidate                   1,376   +85.7 ps  +10.1 ps
R1         cells taken back before the routed repair       1,339   +85.7 ps  +10.1 ps
R2         and again after it (P17)                        1,187   +95.9 ps  +10.1 ps
=========  ==============================================  ======  ========  =========

The timing here is the flow's own on the router's extraction (slow-corner
setup, fast-corner hold). R2's routed top is the same file as P17's
(``final.def`` compares equal).

Release run
-----------

A clean clone of commit c0782cd with an empty build folder ran the steps of
``make signoff``: layouts (13 minutes), both slices' sign-off (10 minutes, two
at a time), both tops' (36 minutes), the project's checks and the census. The
slice's ``final.def`` and its timing views, LEF and netlist are byte for byte
P16's (its SPEF differs only in the date line). All four configurations ended
SIGNOFF PASS with ``--record``:

::

    SIGNOFF PASS helm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS helm_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS helm_cfg: 30 passed; not applicable: frozen, antenna, rebuilt, record
    PASS  faults       14 of 14 items passed, 258 s
    SIGNOFF PASS helm_cfg_b0: 31 passed; not applicable: antenna, rebuilt, record

Every project check passed, the new one included. The figures were committed
as 3bb887a, and the release bars ran from that checkout.

::

    SIGNOFF PASS helm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS helm_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS helm_cfg: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS helm_cfg_b0: 32 passed; not applicable: antenna, rebuilt

``make handoff HANDOFF_RUN=P17`` then gathered 24 files for A0 and 27 for B0
from the same checkout, with no uncommitted change (commit 3bb887a).

The ECO notes had given the top's instance count at release 1.2 as 14,737
(limit 442), an earlier trial's figure; P16's top held 14,955 and P17's
14,884 (14,877 cells and 7 macros, limit 446). The slice's B0 round came out
as in P16: 47 swaps, the same files.

Census
------

Hold cells of the top by ``make buffer-census``, P16 against P17 (the slice's
are P16's, 766):

=============================  ============  ============
class                          P16           P17
=============================  ============  ============
``ldst_in``                    854           700
``fakeram_256x128`` data in    105           103
``axi_rdata``                  53            51
``vliw_cmd_kernel``            13            10
``cfg_word``                   5             2
``ldst_out``                   1             0
other classes                  345           321
hold cells in all              1,376         1,187
hold cells, um2                94.3          82.6
standard cells                 14,948        14,877
=============================  ============  ============

The port buffers that went back to ``BUFx2`` count as port buffers again
(5,781 to 5,898).

Figures
-------

=========================  ==========  ==========  ==========  ==========  ==========  ==========
figure                     1.1 A0      P16 A0      P17 A0      1.1 B0      P16 B0      P17 B0
=========================  ==========  ==========  ==========  ==========  ==========  ==========
top setup, SS              +83.1 ps    +86.1 ps    +96.7 ps    +62.7 ps    +65.7 ps    +76.3 ps
top hold, FF               +9.6 ps     +10.2 ps    +10.2 ps    +9.6 ps     +10.2 ps    +10.2 ps
flat setup, SS             +78.0 ps    +85.7 ps    +95.9 ps    +57.6 ps    +65.3 ps    +75.5 ps
flat hold, FF              +9.6 ps     +4.4 ps     +4.5 ps     +9.6 ps     +4.4 ps     +4.5 ps
exit loop setup, SS        +152.4 ps   +177.9 ps   +177.9 ps   +126.0 ps   +151.5 ps   +151.5 ps
top, whole block (e)       220.99 mW   219.54 mW   219.55 mW   225.46 mW   223.96 mW   223.97 mW
top's own cells (e)        8.05 mW     7.24 mW     7.25 mW     8.36 mW     7.52 mW     7.53 mW
top's own cell area        2,361.8     1,855.6     1,852.6     the same    the same    the same
                           um2         um2         um2
top's cells                21,563      14,948      14,877      the same    the same    the same
static drop, top (e)       1.29%       1.29%       1.29%       1.32%       1.31%       1.31%
=========================  ==========  ==========  ==========  ==========  ==========  ==========

The slice's figures are P16's: setup +8.2 and +6.8 ps, hold +10.1 and
+9.4 ps at A0 and B0, 49.54 and 50.50 mW, 1,790.7 um2, 12,005 cells. The top's
setup rose by 10.6 ps. P16's worst setup path, ``axi_rdata[45]`` to
``u_loader.beat_data[45]`` at +85.7 ps in the flow's timing, ran through a
setup repair's buffer (``rebuffer8504``) that the routed hold repair had
resized to ``HB1`` (159.4 ps at SS); the second pass put it back to ``BUFx2``
(90.6 ps), and that path now has +175.7 ps. The top's own power is within
0.01 mW of P16's (63 buffers fewer, 123 cells back at ``BUFx2``); the power
figures were not broken down further. Flat hold stays at +4.5 ps for the
reason in the P16 record (the ``ldst_in`` ends at the slices' pins read about
6 ps worse flat than through the slice's view).

The worst paths of the top, from the sign-off reports:

=======  ======  ================================================================
step     check   path
=======  ======  ================================================================
both     setup   ``axi_arready`` to ``u_loader.address[16]``, +96.7 and +76.3 ps
both     hold    ``u_loop.run_clear_nowrap[0]`` to ``[7]``, scan input, +10.2 ps
=======  ======  ================================================================

Other figures of the top: worst signal slew 236.7 ps (SS), clock slew at the
typical corner 19.1 ps, port-register skew 15.0 ps; spares 345, 2.32% of its
cells, worst register 14.3 um from its cluster; mutants 93.3% and 100%,
coverage 99.4% of lines, the 14 faults all caught.

.. image:: p17-helm_cfg-route.png
   :width: 700

DRC windows
-----------

The sign-off runs and the release bars drew the default windows of each
configuration (307 of the top's 1,534, 65 of the slice's 324), all clean
beyond the stock rule classes.

The top's further draws ran on the same layouts built again from a clean
clone of commit 2a6f8e3 (its changes after c0782cd are in documents only),
with an empty build folder: ``make layouts`` (21 minutes), the four sign-off
runs and the project's checks. That build reproduced P17: the routed top's
picture is the committed one byte for byte, the hold recovery step logged
the same three lines as above, every figure that runs/signoff.csv holds for
the four configurations came out the same to the digits recorded, all four
ended SIGNOFF PASS and every project check passed. Seeds 1 to 4 of the DRC
check then ran on each top, two draws at a time, 48 to 57 minutes each.
``scripts/drc_windows.py`` counts the distinct windows:

=====================  =====================  =================  ==========  ==========
configuration          draws                  distinct windows   P16         release
                                                                             1.1
=====================  =====================  =================  ==========  ==========
helm_cfg               sign-off, seeds 1-4    710 of 1,534       710         741
helm_cfg_b0            sign-off, seeds 1-4    710 of 1,534       710         741
helm_slice             sign-off, P16's        138 of 324         138         140
                       seeds 1-4
helm_slice_b0          sign-off, P16's        138 of 324         138         140
                       seeds 1-4
=====================  =====================  =================  ==========  ==========

Every draw of the top was clean beyond the stock rule classes, whose
markers the check does not judge (71,147 to 74,062 a draw, in 15 or 16 such
rules). The slice's ``final.def`` and its B0 round are P16's byte for byte,
and P16's five draws of each slice configuration, all clean, ran on the GDS
that P16's build streamed from that same DEF; the slice's seeds were not run
again on this build. The windows not drawn were not checked.

P16: release 1.2, hold buffers recovered at their causes
========================================================

This run built release 1.2's first candidate, commit a07e980. Run P17
superseded it with commit c0782cd, which takes back the six hold cells that
this record finds on ``cfg_word`` and ``ldst_out`` ends that did not need them,
with the slice unchanged.

Release 1.1's routed top held 7,694 hold buffers, 36% of its cells, and each
slice 2,082. This run lays both levels out again in all layers, with
``ERROR[3]`` now in the RTL, and takes those buffers back class by class at
their causes (the plan, section Hold repair from release 1.2). No margin was
lowered. The bench and model are release 1.1's, locked, and ``signoff lock``
passes.

Causes
------

We repeated release 1.1's repair after global routing on its own database
(run P14's 4_cts.odb), with the hold slack of every end written before and
after it. Its log says what happened:

::

    [INFO RSZ-0046] Found 3 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |   1.452 |   0.000 | u_loop.abort_status\[3\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 3867 hold buffers.

Three ends were under the 5 ps margin, and the repair added 3,867 buffers.
3,191 of them went to 659 ``cfg_word`` ends and 652 to 132 ``ldst_out`` ends.
Before the repair those ends had at least +21.2 ps of hold (median +27.8 ps),
and after it about +80 ps. The repair reads both corners, hold at the fast
one, on global-route parasitics, with the tree's clocks and the port budgets
read again after the tree. It times the slices through the views that
sign-off reads, each written in a session of its own corner. None of those
was wrong. The layout tool's hold repair, unless told otherwise, also pads
ends that already meet its margin, as far as the rows allow, and the routed
repair did the same once more from that result (``Found 2 endpoints``,
``Inserted 2336 hold buffers``). Told to pad only the ends under the margin,
the same repair on the same database added 4 buffers. In the slice the same
replay added 290 buffers to scan links that all met the margin (+5.5 ps or
more), and none with that setting.

The input ports (``fill_data``, ``ldst_in`` and the slice's other inputs) are
a real need of 20 to 40 ps a bit, from the port budget's reference at the
mean clock arrival and the derates on both whole insertion delays; the plan
derives it. The scan links' need comes from skew between flops on different
leaf buffers.

Fixes
-----

==============================  ===================================================
class                           fix
==============================  ===================================================
``cfg_word``, ``ldst_out`` and  every hold repair pads only the ends under its
every padded class              margin (tools/layout_hold.tcl)
inputs with a real need         one delay cell per bit beside its register, the
                                smallest of HB1 to HB4 that reaches the routed
                                margin without taking setup under zero, right after
                                the tree and again on the routed wires
                                (flow/common/input_hold.tcl); the kit's delay cells
                                are freed for hold repair alone
scan links                      chains ordered again after the tree by placement
                                and the skew that the hold check sees, same members
                                and ends (flow/common/scan_reorder.tcl)
SRAM inputs, exit and status,   as needed, by the repair
APB and AXI inputs
==============================  ===================================================

With hold no longer padded everywhere, the top's setup repair stopped at its
own aim, +45.6 ps at A0 on a path from ``vliw_cmd_valid``. The top's setup is
now repaired to 85 ps after the tree, at global routing and on the routed
wires, which brought it back above release 1.1's.

Trials
------

Every trial was laid out from the same placement in a build folder of its
own, with the flow's own timing (slow-corner setup, fast-corner hold).

=========  =================================================  ======  ========  =========
trial      change                                             hold    setup     hold
                                                              cells
=========  =================================================  ======  ========  =========
P14        release 1.1's base                                 2,082   +6.9 ps   +8.6 ps
slice A    only ends under the margin, delay cells freed      1,212   +5.6 ps   +7.3 ps
slice B    A and one delay cell per short input bit           970     +8.0 ps   +8.3 ps
slice C    B, cells sized up again on the routed wires        934     +7.3 ps   +9.3 ps
slice D    C, cells added on the routed wires where the       941     +8.2 ps   +9.9 ps
           placement's estimate had passed a bit
slice S    A and the scan reorder                             990     +1.5 ps   +5.3 ps
slice E    D and the scan reorder (release 1.2)               766     +8.0 ps   +10.0 ps
P14        release 1.1's base top                             7,694   +77.3 ps  +9.6 ps
top T      only ends under the margin, P14's slice views      492     +79.1 ps  +5.2 ps
top T2     input cells also at block pins, slice B            -       -90.1 ps  +5.1 ps
top T3     input cells at registers only, slice D             946     +56.3 ps  +5.1 ps
top T4     scan reorder, slice E                              824     +45.6 ps  +5.1 ps
top T5     T4 and setup repaired to 85 ps before routing      1,069   +57.3 ps  +5.2 ps
top T6     T5 and on the routed wires                         1,053   +87.1 ps  +5.2 ps
top T7     T6 with hold padded to 10 ps on the routed wires   1,376   +85.7 ps  +10.1 ps
           (release 1.2)
=========  =================================================  ======  ========  =========

In slice B the placement's estimate passed 206 ``ldst_in`` bits that read
10 to 16 ps less hold on the routed wires, and the routed repair gave many of
them a second cell; slices C and D size and add cells there instead. T2
anchored an input cell at a slice's origin, which sent the top's ``ldst_in``
hops across the block and cost 90 ps of setup; cells now go to registers
only. T4's top placement found one register in a channel between slices
beyond 14 um of every point of the spare cells' cover, and stopped; such a
register is now covered at 26 um.

T6 was the first release attempt (commit e6c505a, in a clean clone). Its top
ended at +5.2 ps of hold, its routed margin, and flat timing then failed:

::

    func  fast setup WNS    275.3 ps  TNS        0.0 ps  hold WNS     -1.6 ps  TNS       -2.4 ps
    FAIL flat_timing: func fast hold WNS -1.6 ps
    u_slice3/ldst_stage[46]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  451.36  449.80   -1.56 (VIOLATED)
    u_slice0/ldst_stage[46]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  447.07  446.19   -0.89 (VIOLATED)

The top pads its ends at the slices' ``ldst_in`` pins through the slice's
view, and flat timing read those two bits 6.6 ps worse than the view. Release
1.1's padding had hidden that gap. The top's routed hold margin went from
5 to 10 ps, the slice's own (T7), and flat timing at A0 reads +4.4 ps. In the
same attempt the top's sign-off faults check could not copy the project
(``No space left on device``, with both tops' runs beside each other and old
runs filling the disk), so it failed for that reason and no other. The old
runs were removed, and the release run keeps the tops' run folders outside
the build folder while they run.

The slice's ``ldst_in`` ends now need more of the top. Release 1.1's slice
had padded them far past its own budget, which its views then handed up as
a short hold need at the slice pins. Across both levels ``ldst_in`` takes
4 x 264 + 854 = 1,910 cells against 4 x 443 + 774 = 2,546.

Release run
-----------

The run was made at commit a07e980 in a clean clone with an empty build
folder: ``make layouts``, then the slices' sign-off two at a time, the tops'
two at a time (their run folders outside the build folder while both ran,
then moved into it), all with ``--record``, then ``make -k checks
checks-flat-timing-b0 checks-spares checks-exit-path`` and ``make
buffer-census``. The layouts took 10 minutes, the slices' sign-off 9 and the
tops' 33. All four ended SIGNOFF PASS and every project check passed.

::

    SIGNOFF PASS helm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS helm_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS helm_cfg: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS helm_cfg_b0: 31 passed; not applicable: antenna, rebuilt, record
    PASS  faults       14 of 14 items passed, 244 s

The slice's B0 round ran on the new base with the same script and bar: 47
swaps, RVT to LVT (0.39% of 12,013 instances), setup -2.2 to +6.5 ps in its
own timing, proved equal to A0. The top needed no round.

The figures were then committed (commit 63d630f), and from that checkout the
release bars ran on all four configurations, two at a time:

::

    SIGNOFF PASS helm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS helm_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS helm_cfg: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS helm_cfg_b0: 32 passed; not applicable: antenna, rebuilt

``make handoff HANDOFF_RUN=P16`` then gathered 24 files for A0 and 27 for B0
from the same checkout, with no uncommitted change (commit 63d630f).

Census
------

Hold buffers and delay cells by ``make buffer-census`` on the routed layouts,
release 1.1 (runs P14 and P15) against release 1.2:

=============================  ============  ============  ============  ============
class                          slice, 1.1    slice, 1.2    top, 1.1      top, 1.2
=============================  ============  ============  ============  ============
``cfg_word``                   -             -             4,719         5
``cfg_valid``                  -             -             10            0
``ldst_out``                   -             -             980           1
``ldst_in``                    443           264           774           854
``fill_data``                  696           356           -             -
other slice inputs             136           70            -             -
scan links                     614           8             58            2
``scan_in``, ``apb_rst_n``     -             -             11            2
SRAM data and address inputs   138           53            116           105
AXI, VLIW, exit and status     -             -             98            81
other                          55            15            928           326
hold cells in all              2,082         766           7,694         1,376
hold cells, um2                170.2         55.3          583.6         94.3
standard cells                 13,278        12,005        21,563        14,948
=============================  ============  ============  ============  ============

The slice's other inputs are ``issue_*``, ``fill_index``, ``fill_bank``,
``fill_part``, ``scan_in`` and ``rst_n``. The top's other chains run from its
own logic into its registers. Of the slice's 766, 473 are the input delay
cells and 81 port buffers that the repair resized to delay cells; of the
top's 1,376, 602 are resized port buffers.

The targets were at most 1,000 a slice and 2,000 at the top, both met, and
on ``cfg_word`` and ``ldst_out`` only at ends that fail hold without them.
Six cells on four such ends are left:

==================  =======================  ==============  ==============
end                 cells                    hold with       hold without
==================  =======================  ==============  ==============
``cfg_word[1342]``  port buffer as HB1       +43.2 ps        +21.9 ps
``cfg_word[1374]``  two BUFx2                +43.6 ps        +9.4 ps
``cfg_word[1404]``  two BUFx2                +43.6 ps        +9.3 ps
``ldst_out[361]``   port buffer as HB2       +47.2 ps        +15.8 ps
==================  =======================  ==============  ==============

All six went in at global routing (they are in 5_1_grt.odb and not in
4_cts.odb), where these ends read under the 5 ps margin on estimated wires
once setup repair, aiming at 85 ps there, had sped them up. On the routed
wires, timed in the router's extraction with the port buffer back as BUFx2 or
the buffers' delay taken off, every one meets hold without its cells, two of
them under the 10 ps routed margin. So that target is missed by four cells on
two ends (``cfg_word[1342]`` and ``ldst_out[361]``), or by six if the margin
is not counted. A step that takes such cells out again on the routed wires
was not tried.

Figures
-------

=========================  ==========  ==========  ==========  ==========
figure                     1.1 A0      1.2 A0      1.1 B0      1.2 B0
=========================  ==========  ==========  ==========  ==========
slice setup, SS            +6.7 ps     +8.2 ps     +4.3 ps     +6.8 ps
slice hold, FF             +8.7 ps     +10.1 ps    +8.7 ps     +9.4 ps
top setup, SS              +83.1 ps    +86.1 ps    +62.7 ps    +65.7 ps
top hold, FF               +9.6 ps     +10.2 ps    +9.6 ps     +10.2 ps
flat setup, SS             +78.0 ps    +85.7 ps    +57.6 ps    +65.3 ps
flat hold, FF              +9.6 ps     +4.4 ps     +9.6 ps     +4.4 ps
TNS, every level           0           0           0           0
exit loop setup, SS        +152.4 ps   +177.9 ps   +126.0 ps   +151.5 ps
slice power (e)            49.70 mW    49.54 mW    50.67 mW    50.50 mW
slice's own cells (e)      4.25 mW     4.09 mW     4.42 mW     4.25 mW
top, whole block (e)       220.99 mW   219.54 mW   225.46 mW   223.96 mW
top's own cells (e)        8.05 mW     7.24 mW     8.36 mW     7.52 mW
slice cell area            1,901.3     1,790.7     the same    the same
                           um2         um2
top's own cell area        2,361.8     1,855.6     the same    the same
                           um2         um2
cells, slice and top       13,278,     12,005,     the same    the same
                           21,563      14,948
static drop, slice (e)     0.33%       0.36%       0.34%       0.37%
static drop, top (e)       1.29%       1.29%       1.32%       1.31%
=========================  ==========  ==========  ==========  ==========

A level's own cells are its power less that of its macros (the top's macros
are the four slices and its three SRAMs), and its cell area is its standard
cells' without the macros. The exit loop's figures are the project's check
on the router's extraction (release 1.1's on its ECO's, release 1.0's
+164.2 and +137.7 ps). Flat hold is under release 1.1's by 5.2 ps: the ends at
the slices' ``ldst_in`` pins, which the top now pads to its 10 ps margin
through the slice's view, read about 6 ps worse in flat timing, and release
1.1's padding had left them tens of ps over. Every other timing figure is at
or above release 1.1's.

The worst paths, from the sign-off reports:

=======  =====  ======  ===========================================================
level    step   check   path
=======  =====  ======  ===========================================================
slice    A0     setup   ``issue_stage_mask[2]`` to ``issue_stage_mask_q[2]``, +8.2 ps
slice    A0     hold    ``fill_data_q[53]`` to an SRAM's ``wd_in[53]``, +10.1 ps
slice    B0     setup   ``fill_data[70]`` to ``fill_data_q[70]``, +6.8 ps
slice    B0     hold    ``fill_data[89]`` to ``fill_data_q[89]``, +9.4 ps
top      both   setup   ``axi_rdata[45]`` to ``u_loader.beat_data[45]``, +86.1 and
                        +65.7 ps
top      both   hold    ``u_loop.run_clear_nowrap[0]`` to ``[7]``, scan input,
                        +10.2 ps
=======  =====  ======  ===========================================================

Other sign-off figures: worst signal slew 240.4 ps in the slice and 237.3 ps
at the top (SS), clock slew at the typical corner 48.1 ps and 19.1 ps,
port-register skew 23.6 ps and 15.0 ps. The spares are 210 cells in the
slice (1.75% of its cells, worst register 22.3 um from its cluster) and 345 at
the top (2.31%, worst 14.3 um). The top's share is over the 1.6% of release
1.1 because its cell count fell by 6,615 while its 23 clusters still cover the
same registers. Mutants 93.3% and 100% at the top and 90% and 95% in the
slice, coverage 99.4% and 98.9% at the top and 100% in the slice, and the top's
14 faults all caught.



DRC windows
-----------

Every configuration's DRC draws ran on the release's layouts: the sign-off
run's own, the release bars' (the same windows again) and further seeds.
All draws were clean beyond the stock rule classes. ``scripts/drc_windows.py``
counts the distinct windows:

=====================  =====================  =================  ==========
configuration          draws                  distinct windows   release
                                                                 1.1
=====================  =====================  =================  ==========
helm_slice             sign-off, seeds 1-4    138 of 324         140
helm_slice_b0          sign-off, seeds 1-4    138 of 324         140
helm_cfg               sign-off, seeds 1-4    710 of 1,534       741
helm_cfg_b0            sign-off, seeds 1-4    710 of 1,534       741
=====================  =====================  =================  ==========

A slice draw took 5 to 6 minutes and a top draw 28 to 30, two at a time. The
tops' seed-4 draws ran later on the same layouts (29 minutes
each, both clean), so every configuration has five draws. The windows not
drawn were not checked.

Static drop of the slice
------------------------

The slice's static drop fell from 0.51% (run P13) to 0.33% (run P14) with the
same grid, sources, settings and workload. The two configurations, the
solver's inputs but the per-instance power, the SPECIALNETS of both DEFs and
the total power (49.74 and 49.70 mW) are the same. The worst nodes sit in both
runs on dead-end pieces of the M1 and M2 rails between an SRAM's row halo and
the first via stack, 1.6 to 4.2 um long, whose current leaves through that
one stack. In P13 the clock tree put two BUFx12f clock buffers at once on
several of them (16 pieces held two or more, and 10 of those read 2.5 mV or
more, 3.6 mV at the worst). P14's tree, built again after the spare cells
moved the placement, spread them (6 pieces with two or more, none at
2.5 mV). A piece that holds the same load in both runs reads the same
2.12 mV in both, so the grid and the solver did not change. Release 1.2 reads
0.36% at A0. The figure depends on where clock buffers land near the SRAM
corners, and a later layout can bring back about 0.5%, still under the 1.5%
limit.

.. image:: p16-helm_cfg-route.png
   :width: 700

.. image:: p16-helm_slice-route.png
   :width: 500

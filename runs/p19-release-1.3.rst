P19: release 1.3, the top laid out again with R26 and four mends
==================================================================

Release 1.3's first candidate (run P18) made review row R26's change in metal
only on release 1.2's top. Simulation of that candidate at the top's pins then
showed four faults of the top's RTL, all present in release 1.2 as well, and
a reading of the Makefile showed that ``make signoff`` had lost the project's
own checks. This run mends the four faults at their causes, puts R26's change
into rtl/, tb/ and model/, lays the top out again in all layers on release
1.2's floorplan with the same flow, and signs off both levels at both
steppings with ``make signoff``. The slice is not touched.

The faults
----------

=========  ================================  ==================================================
row        fault                             mend
=========  ================================  ==================================================
R31        a core reset cleared the core's   ``core_rdata`` (helm_core_regs.v) leaves the core
           read data (``core_rdata``) at     reset and is written only where an access is
           the third ``clk`` edge after      answered, so a read that the APB side completes
           ``rst_n`` fell, with nothing      before it sees the reset returns the value read
           ordering that against the APB     before the reset
           side's capture: the read
           returned the old value, 0, or a
           word caught while changing
R35        a loaded bank with a registered   the choice counts such a bank as pending
           pending mark was in no step of    (helm_bank_tags.v), so a start takes it in step 4
           the bank choice for one cycle,    and a prefetch never
           so a start's load evicted a
           pending bank of another kernel
R36        a bankless prefetch asked for a   the bank choice and the completion stop on the
           bank in the cycle after its       failing beat itself (``beat_fault``), as the
           failing beat, and took a bank     addresses already did (helm_loader.v)
           that turned loaded at that edge
R37        ``STATUS[1]`` was low in the      ``STATUS[1]`` also covers the start's job being
           cycle in which a waiting start's  handed over (helm_cfg.v); a prefetch handed over
           job was handed to the loader      still shows in ``STATUS[2]``
R38        the project's checks had come to  ``signoff-checks`` holds them, ``make signoff``
           belong to ``signoff-base``, so    runs it after the four configurations, and it
           ``make signoff`` ran only the     fails when any check fails
           sign-off command
=========  ================================  ==================================================

Each RTL mend has a test that makes the case at the top's pins and a fault
that puts the old RTL back. Every test failed on the RTL before its mend:

::

    reset_read FAIL: CTRL read of 0000000a, 2-cycle reset at 10.20 ns after its setup edge, reads 00000000 at apb_clk edge 3 after rst_n rose, expected 0000000a
    reset_read: 480 cases, 208 failed, 360 completed before the APB side could make them again (208 of them after the core reset had reached the core registers), 120 made again
    ERROR cycle 29648: scenario: kernel 141 loaded into bank 1, expected bank 0 (prefetch 4 edges after the start)
    ERROR cycle 8334: scenario: kind 0, failing beat at offset 0 from the tag turn: TAG_0 reads 00453529, expected kernel 40 loaded
    ERROR cycle 1907: scenario: stray beat at edge 169 after the start, first context at 177: load completed
    ERROR cycle 37994: scenario: STATUS reads 00000001 with its data taken at edge 37790, 1 from the done pulse of A, expected 00000003
    ERROR cycle 103372: scenario: STATUS reads 00000001 with its data taken at edge 103168, -4 from K's first address after a drain, expected 00000003

==================  =======================================================  ====================  ===================
test                sweep                                                    run                   fault
==================  =======================================================  ====================  ===================
``reset_read``      ``rst_n`` falls at 0.25 ns steps over the read's four    reset_ready,          rdata_core_reset
                    access cycles, resets of 1 to 3 cycles (480 cases)       reset_read, resets
``pend_choice``     the prefetch accepted 5 to 2 edges before the start      prefetch,             pend_mark_gap
                    and 2 to 12 after it                                     pend_choice
``fault_choice``    SLVERR, DECERR, a wrong ``axi_rid`` and a stray beat,    axi_error,            choice_after_fault
                    each stepped from 6 edges before to 6 after the edge     fault_choice
                    at which the bank turns loaded (56 trials); a stray
                    beat stepped up to the first context of a waiting start
``status_handover`` STATUS reads stepped one core cycle at a time until      exit_lost,            status_handover
                    each offset around the handover has two reads, after     status_handover
                    a done pulse, after a drain and after a load
==================  =======================================================  ====================  ===================

The tests adapt to one and three banks, where every bench run also passes
(``scripts/bench_banks.sh``). At one bank ``pend_choice`` cannot tell the old
RTL from the new, since the bad cycle only delays the choice by one edge.
The model changed in three places: a start's load now chooses its bank four
edges after the take, so a prefetch in between is predicted as the RTL
behaves; a bank freed by a kernel end goes to a bankless load one edge after
the tag turns; and a read completed just before the APB side sees a core
reset is no longer checked by the model, whose register history restarts at
the reset, but by ``reset_read`` and ``reset_ready`` in the bench.

The function checks of the sign-off command on the changed RTL
(``--only lock,design,bench,coverage,mutants,faults``):

::

    PASS  coverage     3 of 3 items passed, 25 s
    PASS  bench        16 of 16 items passed, 26 s
    PASS  mutants      2 of 2 items passed, 111 s
    PASS  faults       27 of 27 items passed, 246 s

Coverage is 99.54% of lines and 99.27% of branches, and the mutants 93.3% and
100% (control).

``make signoff-checks`` was seen to fail on a bad input: with no routed top
and no slice views in the build, ``make signoff-checks
SIGNOFF_CHECKS="checks-spares checks-hold-need"`` ran both checks and ended
with ``make: *** [Makefile:71: signoff-checks] Error 2`` after ``FAIL
spare_cells: build/layout/helm_cfg/final.def: No such file or directory`` and
``Error: hold_need.tcl, 11 STA-1000``.

Layout
------

The build folder was begun empty on this machine. The slice and its B0 round
were built first, at commit 2dbf4d0 (their inputs have not changed since),
and their DEF and GDS at both steppings equal release 1.2's digests
(``scripts/layout_digest.py --check eco/helm_cfg_r26/release-1.2.digests``):

::

    layout_digest: helm_slice.def equal (build/layout/helm_slice/final.def, 0ac6d7bfebb4d39f56374869e9f4fd6b1d7c9e681fc108346ce960e770894474)
    layout_digest: helm_slice.gds equal (build/layout/helm_slice/final.gds, d9166bddcd127c545c156e32ae858bffe267598cae326fa4285c659e8d5e3d7f)
    layout_digest: helm_slice_b0.def equal (build/eco/helm_slice_b0/final.def, 8269f033cf1f4288117f9ae08618d3b9f76c4695972ae7cd227f5df9bc9ef3a6)
    layout_digest: helm_slice_b0.gds equal (build/eco/helm_slice_b0/final.gds, 89683238b3251c7c2774b86f5a5d6073ddf7a557e8bd2265cd50e9bdba53ab31)

The top was laid out twice with release 1.2's flow and settings, on 8
threads, about 17 minutes each. Trial T1 had R26's change in rtl/ and none of
the four mends; the final layout has all of them (commit df94fce, whose
inputs equal e3f95d4's). The flow's own timing on its extraction:

=====  ======================  ============  ============  ===========
run    RTL                     setup (SS)    hold (FF)     hold cells
=====  ======================  ============  ============  ===========
P17    release 1.2             +95.9 ps      +10.1 ps      1,187
T1     R26 only                +85.5 ps      +10.2 ps      -
P19    R26 and the four mends  +89.6 ps      +10.2 ps      1,354
=====  ======================  ============  ============  ===========

The routed step's hold recovery took back 30 cells and resized 4 before the
routed repair, and took back 2 and resized 65 after it (``FLW-0632``). The
spare-cell step placed 16 clusters of 15 cells for 1,350 registers
(``FLW-0543``), against release 1.2's 23, so the top's spare share is now
1.63% of its 14,738 cells, inside the plan's 1 to 2%, with every register
within 14.1 um of its cluster. The top needs no B0 round: its A0 database is
streamed with the B0 slice's GDS, as before.

.. image:: p19-helm_cfg-route.png
   :width: 700

The worst paths through the changed logic, timed in the layout tool on the
routed database and the flow's extracted wires, slow corner for setup and
fast for hold, with the hand-off slice views of each stepping:

=======================================  ==================  ==================  =========
ends                                     setup A0 / B0       from                hold
=======================================  ==================  ==================  =========
``u_regs.core_rdata`` (32)               +161.0 / +120.1 ps  ``u_tags.kernel``   +42.6 ps
``u_tags.state`` and ``u_tags.kernel``   +138.6 / +97.7 ps   ``u_loader``'s      +57.4 ps
                                                             burst count
``u_loader`` job and bank registers      +304.9 / +263.9 ps  ``axi_arid``        +54.4 ps
=======================================  ==================  ==================  =========

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit e3f95d4, in that build
folder, ran the four configurations two at a time (DRC took 18 minutes of
each top's run) and then ``make signoff-checks``. It ended with exit 0:

::

    SIGNOFF PASS helm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS helm_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS helm_cfg: 30 passed; not applicable: frozen, antenna, rebuilt, record
    PASS  faults       27 of 27 items passed, 284 s
    SIGNOFF PASS helm_cfg_b0: 31 passed; not applicable: antenna, rebuilt, record
    PASS flat_timing: func meets setup and hold at both corners
    PASS spare_cells
    exit_path A0: array_exit to u_loop.local_valid, setup +202.8 ps at 1058.2 ps
    exit_path B0: array_exit to u_loop.local_valid, setup +176.3 ps at 1017.25 ps
    hold_need: 0 hold cells on the paths to 5120 output ports (cfg_word* ldst_out*), 0 of them not needed at a 10 ps margin
    PASS views faults: both checks fail on their planted faults

Every other check of ``signoff-checks`` passed too (scan shift through the
slice's 4 chains and the top's 19, SLVT share, port-register skew, reset
pipeline, clock gates, utilization, non-default-rule spacing, both levels'
LEF and Liberty views at every corner and stepping).

=====================  ====================  ====================  ====================
figure                 P17 (release 1.2)     P19 A0                P19 B0
=====================  ====================  ====================  ====================
top setup / hold       +96.7 / +10.2 ps      +90.4 / +2.4 ps       +54.2 / +2.4 ps
flat setup / hold      +95.9 / +4.5 ps       +89.6 / +4.2 ps       +51.6 / +4.2 ps
exit loop              +177.9 ps (A0)        +202.8 ps             +176.3 ps
top cells, area        14,877, 1,852.6 um2   14,738, 1,822.1 um2   the same layout
wire length, top       475,891 um            458,167 um            the same layout
power (e)              219.5 mW (A0)         219.4 mW              223.8 mW
static drop (e)        1.29% (A0)            1.29%                 1.31%
=====================  ====================  ====================  ====================

P17's top hold of +10.2 ps was read through release 1.2's lumped slice
views; through the hand-off views that P18 introduced, the same ends read
about 6 ps worse. P19's worst hold end is ``ldst_in[124]`` into ``u_slice0``
at FF (+2.4 ps), and its worst setup end ``axi_arready`` into
``u_loader.address[26]`` (+90.4 ps), a port-budget path.

Rebuild from a clean clone
--------------------------

A clean clone of commit dc9e96b (the figures committed) with an empty build
folder then ran ``make signoff SIGNOFF_FLAGS=--record``. It ended with exit 0,
all four configurations SIGNOFF PASS and every project check passed, and
left runs/signoff.csv unchanged, so every recorded figure came out the same.
The routed DEFs of both levels and the B0 top, and the routed picture, are
the same files byte for byte, and the top's GDS at both steppings has the
same digest without dates:

::

    layout_digest: helm_cfg.def equal (build/layout/helm_cfg/final.def, 6fb9289f8858084a5a3cb16fe5679e060673cd9983382c02bf9a1b7eaabd8796)
    layout_digest: helm_cfg.gds equal (build/layout/helm_cfg/final.gds, 7cced33061e9a3657afdec4a7cd97c4866a060271dae6092bf85b5dba0d2e652)
    layout_digest: helm_cfg_b0.gds equal (build/eco/helm_cfg_b0/final.gds, 79bf3bc28575013fb663be0d8cae7b4609f14ef64ff6d4ba1f1d9f2f52963c2d)

Another clean clone of that commit passed the test command (``.ci/run`` with
an empty ``HOME``), and ``make handoff HANDOFF_RUN=P19`` in the first build
wrote 28 files for A0 and 31 for B0.

Release bars and DRC draws
--------------------------

From that clean build, at checkout 338535b (records only after dc9e96b),
``make release`` passed the release bars on all four configurations:

::

    SIGNOFF PASS helm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS helm_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS helm_cfg: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS helm_cfg_b0: 32 passed; not applicable: antenna, rebuilt

Seeds 1 to 4 of the DRC check ran on each top configuration in the first
build, two draws at a time, 26 to 36 minutes each beside the other runs. All
were clean beyond the stock rule classes (73,944 markers in 16 rules that
stock blocks break too), and ``scripts/drc_windows.py`` counts the distinct
windows:

=============  =====================  ================  ==================
configuration  draws                  distinct windows  release 1.2 (P17)
=============  =====================  ================  ==================
helm_cfg       sign-off, seeds 1-4    822 of 1,534      710
helm_cfg_b0    sign-off, seeds 1-4    822 of 1,534      710
=============  =====================  ================  ==================

Not run
-------

- DRC on the rest of the top's windows.
- The four tests at clocks other than the bench's A0 clocks, except
  ``reset_read`` at B0's core period, once, by hand (0 of 480 failed).

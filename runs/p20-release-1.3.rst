P20: release 1.3, the top laid out against the slice's hand-off views
=====================================================================

Run P19 signed off release 1.3's RTL with two figures close to their limits,
both at the top: hold at the slices' ``ldst_in`` pins read +2.4 ps at the
fast corner through the slice's hand-off views (flat timing +4.2 ps), and the
project's clock-tree check read 59.3 ps of slew at the top's three SRAM clock
pins at the typical corner, against the 60 ps that the sign-off command
allows at the registers. This run lays the top out again with three changes
to its flow and none to the RTL, the slice, the floorplan or the margins, and
signs off both levels at both steppings with ``make signoff`` from an empty
build folder.

The changes
-----------

===============================  ==================================================
change                           why
===============================  ==================================================
the top is laid out against the  release 1.2's lumped views, which the top's flow
slice's hand-off views           read until P19, give each ``ldst_in`` input check
(flow/helm_cfg/config.mk,        without the wire behind its pin, so the flow padded
``SLICE_VIEWS``)                 those ends to its 10 ps margin against checks up
                                 to 6.8 ps more kindly than the hand-off views and
                                 flat timing read them; the flow now reads the views
                                 that sign-off and the parent read
each top SRAM has a clock        the SRAM's 25 fF clock pin and the wire to it hung
buffer of its own beside its     on a leaf net of the register tree; a ``BUFx12f``
pin, fed one stage up            beside the pin, fed from the net one stage above
(flow/helm_cfg/cts_post.tcl)     that leaf, keeps the SRAM one stage ahead of its
                                 registers (its input hold) and drives only the pin
no logic is rebuilt from the     a trial of this run rebuilt a cone after the tree
clock tree on (``cts_pre.tcl``,  and took the port buffer of ``axi_rresp[1]`` into an
``global_route_pre.tcl``:        AND2, which the sign-off's electrical check failed
``SKIP_PIN_SWAP``)               (``port_buffers``); the repairs after the tree now
                                 size and buffer only, and the port buffers are kept
                                 in the tree, global-route and detailed-route steps
                                 as they were in placement
===============================  ==================================================

The RTL is release 1.3's (review rows R26, R31 and R35 to R37). One comment
in rtl/helm_loader.v changed; synthesis and the top's DEF came out the same
byte for byte with and without it.

Layout
------

The machine was new, and the build folder was begun empty. ``make signoff
SIGNOFF_FLAGS=--record`` ran at commit 067c2e0, which holds this run's flow and
the bench with its tests ``commit_end`` and ``abandon_fault``. The whole target, from synthesis
of both levels to the last project check, took 59 minutes on 15 cores; the
top's layout took four of them and the sign-off command most of the rest.

The slice's inputs have not changed since release 1.2, and its DEF and GDS at
both steppings again equal release 1.2's digests
(``scripts/layout_digest.py --check eco/helm_cfg_r26/release-1.2.digests``):

::

    layout_digest: helm_slice.def equal (build/layout/helm_slice/final.def, 0ac6d7bfebb4d39f56374869e9f4fd6b1d7c9e681fc108346ce960e770894474)
    layout_digest: helm_slice.gds equal (build/layout/helm_slice/final.gds, d9166bddcd127c545c156e32ae858bffe267598cae326fa4285c659e8d5e3d7f)
    layout_digest: helm_slice_b0.def equal (build/eco/helm_slice_b0/final.def, 8269f033cf1f4288117f9ae08618d3b9f76c4695972ae7cd227f5df9bc9ef3a6)
    layout_digest: helm_slice_b0.gds equal (build/eco/helm_slice_b0/final.gds, 89683238b3251c7c2774b86f5a5d6073ddf7a557e8bd2265cd50e9bdba53ab31)

The clock-tree step put each SRAM's buffer 3 to 4 um from its pin
(``FLW-0601``):

::

    [INFO FLW-0601] u_loader.u_fifo.u_ram_high.u_ram clock through clkbuf_sram_u_loader_u_fifo_u_ram_high_u_ram from clknet_17_0_0_clk, a stage ahead of clkbuf_leaf_39_clk, 4 um away.
    [INFO FLW-0601] u_loader.u_fifo.u_ram_low.u_ram clock through clkbuf_sram_u_loader_u_fifo_u_ram_low_u_ram from clknet_leaf_6_clk, a stage ahead of clkbuf_leaf_10_clk, 3 um away.
    [INFO FLW-0601] u_table.u_ram.u_ram clock through clkbuf_sram_u_table_u_ram_u_ram from clknet_17_0_0_clk, a stage ahead of clkbuf_leaf_27_clk, 4 um away.

The flow's own timing on its extraction, with the hand-off views of the
slice (build/layout/helm_cfg/final_timing.txt):

::

    slow  setup_wns     98.0 ps  setup_tns        0.0 ps  hold_wns     29.2 ps  hold_tns        0.0 ps
    fast  setup_wns    275.4 ps  setup_tns        0.0 ps  hold_wns      9.9 ps  hold_tns        0.0 ps

The project's clock-tree check (build/checks/clock_tree), typical corner:

::

    clock    sinks       count    min ps   mean ps    max ps  skew ps   slew ps  worst slew at
    core_clk registers    1254     502.4     508.3     515.1     12.7      16.7  u_loader.beat_data[19]$_DFF_P_/CLK
    core_clk srams           3     484.5     488.1     493.4      8.9      19.5  u_loader.u_fifo.u_ram_high.u_ram/clk
    core_clk slices          4     288.8     291.8     297.1      8.3       8.1  u_slice3/clk

The SRAM clock pins' slew fell from 59.3 to 19.5 ps at the typical corner
(26.9 ps at the slow one), and the SRAMs are still clocked about 20 ps ahead
of the registers. The buffer census (``make buffer-census``) counts the top's
cells by purpose:

::

    helm_cfg: 15072 standard cells, 7 macros, 74446 physical-only cells (taps, filler, decap)
    hold buffers                 1513   10.0%     103.36
    clock buffers                 145    1.0%      38.40

The top has 334 more standard cells than P19's 14,738: 159 more hold cells
(1,513 against 1,354), which now pad the ``ldst_in`` ends to the flow's
margin as the hand-off views read them, three SRAM clock buffers, and the
rest in repair and port buffering, which this run did not break down
further. The spare-cell step placed the same 16 clusters of 15 cells, 1.59%
of the top's cells, with every register within 14.1 um of its cluster.

.. image:: p20-helm_cfg-route.png
   :width: 700

Sign-off
--------

All four configurations end **SIGNOFF PASS** in that run (the slices first,
then both tops side by side; each top's DRC draw took 24 minutes):

::

    SIGNOFF PASS helm_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS helm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS helm_cfg_b0: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS helm_cfg: 30 passed; not applicable: frozen, antenna, rebuilt, record

Excerpts of the top's report (build/signoff/helm_cfg/report.json, A0):

::

    slack  setup/func/SS   0.098047 ns (at least 0), axi_arready to u_loader.address[31]$_DFFE_PP_/D
    slack  hold/func/FF    0.009972 ns (at least 0), u_loader.beat_data[66]$_DFF_P_/QN to u_loader.u_fifo.u_ram_high.u_ram/wd_in[66]
    clocks slew/func/TT    17.25 ps (at most 60), u_loader.beat_data[19]$_DFF_P_/CLK; 0 of 1382 pins over
    clocks port_skew/func/SS/core_clk  0.0079059 ns (at most 0.05291), u_loop.local_mask[2]$_DFF_P_/CLK at 0.6272, mean 0.6193; 0 of 241 port registers over
    electrical slew/func/SS  0 pins over; worst u_slice2/ldst_in[116] 0.2355 ns (at most 0.2893)
    ir     drop/VDD        1.2896 % (at most 1.5), 9.03 mV at u_slice0 (130.956, 63.72)
    drc    deck            ran 258 rules; markers in build/signoff/helm_cfg/drc/violations.txt
    drc    figures         drc_violations 0, drc_stock_markers 72391
    drc    note            the deck ran on 307 of the die's 1534 windows; --seed draws others
    faults                 29 of 29 items passed
    power  total           219.6 mW on the run test=workload, mode func, corner TT

and of the B0 top's (build/signoff/helm_cfg_b0/report.json):

::

    slack  setup/func/SS   0.077629 ns (at least 0), axi_arready to u_loader.address[31]$_DFFE_PP_/D
    slack  hold/func/FF    0.009972 ns (at least 0), u_loader.beat_data[66]$_DFF_P_/QN to u_loader.u_fifo.u_ram_high.u_ram/wd_in[66]
    ir     drop/VDD        1.3146 % (at most 1.5), 9.2 mV at u_slice0 (130.956, 63.72)
    power  total           224 mW on the run test=workload +period_ns=1.01725, mode func, corner TT

The top's worst hold end is now an SRAM's data input, whose check comes from
the SRAM's typical view, so +10.0 ps is an estimate. The worst end at a
slice pin is ``u_slice2/ldst_in[52]`` at +10.7 ps (build/signoff/helm_cfg/
timing/func/FF/hold.rpt), where P19 read +2.4 ps. The slices' figures are
P19's: +8.2 and +10.1 ps at A0, +6.8 and +9.4 ps at B0.

=================================  ===================  ===================
figure                             P19                  P20
=================================  ===================  ===================
top A0 setup / hold                +90.4 / +2.4 ps      +98.0 / +10.0 ps (e)
top B0 setup / hold                +54.2 / +2.4 ps      +77.6 / +10.0 ps (e)
worst ``ldst_in`` hold (FF)        +2.4 ps              +10.7 ps
flat A0 setup / hold               +89.6 / +4.2 ps      +98.0 / +9.9 ps
flat B0 setup / hold               +51.6 / +4.2 ps      +77.6 / +9.9 ps
exit loop A0 / B0                  +202.8 / +176.3 ps   +200.4 / +174.0 ps
top cells, cell area               14,738, 1,822.1 um2  15,072, 1,857.0 um2
top hold cells                     1,354                1,513, 103.4 um2
SRAM clock pin slew (TT / SS)      59.3 / 70.2 ps       19.5 / 26.9 ps
register clock slew, top (TT)      16.5 ps              17.3 ps
port-register skew, top            18.2 ps              7.9 ps
static drop, top A0 / B0 (e)       1.29% / 1.31%        1.29% / 1.31%
workload power A0 / B0 (e)         219.4 / 223.8 mW     219.6 / 224.0 mW
top faults caught                  27 of 27             29 of 29
=================================  ===================  ===================

The project's checks (``make signoff-checks``) all passed in that run: scan
shift through the 4 chains of the slice and the 19 of the top on the routed
netlists, SLVT share, port-register skew, the reset pipeline, clock gates,
utilization, spacing under the non-default rules (1,329 nets under 3 rules),
flat timing at A0 and B0 in both modes, spare cells, the exit loop, the hold
cells on ``cfg_word`` and ``ldst_out`` (none), both levels' LEF and Liberty
views against their layouts, and the views checks' planted faults, each of
which failed its check as it must:

::

    PASS flat_timing: func meets setup and hold at both corners
    PASS flat_timing: shift meets setup and hold at both corners
    hold_need: 0 hold cells on the paths to 5120 output ports (cfg_word* ldst_out*), 0 of them not needed at a 10 ps margin
    PASS spare_cells
    PASS liberty_check: helm_cfg fast, 25840 values, 0 over the limits, 0 unmatched
    PASS views faults: both checks fail on their planted faults

Release bars and DRC draws
--------------------------

From that build, ``make release`` passed the release bars on all four
configurations, each run beside two DRC draws:

::

    SIGNOFF PASS helm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS helm_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS helm_cfg: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS helm_cfg_b0: 32 passed; not applicable: antenna, rebuilt

Seeds 1 to 4 of the DRC check ran on each top configuration in the same
build, two draws at a time beside the release runs, 24 to 27 minutes each.
Seeds 5 to 8 followed, four draws at a time (34 to 36 minutes each), and
seed 9, two at a time (20 minutes). Every draw passed, with no marker
outside the 16 rule classes that stock blocks break too (70,874 to 73,673
markers in those), and ``scripts/drc_windows.py`` counts the distinct
windows:

=============  =====================  ================  ==================
configuration  draws                  distinct windows  release 1.3's P19
=============  =====================  ================  ==================
helm_cfg       sign-off, seeds 1-4    816 of 1,534      822
helm_cfg       sign-off, seeds 1-9    1,095 of 1,534    -
helm_cfg_b0    sign-off, seeds 1-4    816 of 1,534      822
helm_cfg_b0    sign-off, seeds 1-9    1,095 of 1,534    -
=============  =====================  ================  ==================

The rest of the windows were not checked.

Hand-off
--------

``make handoff HANDOFF_RUN=P20`` at commit 47d7ef2 (records only after
067c2e0) wrote the two steppings' folders from that build:

::

    handoff A0: 28 files in build/handoff/a0, helm_slice SIGNOFF PASS, helm_cfg SIGNOFF PASS
    handoff B0: 31 files in build/handoff/b0, helm_slice_b0 SIGNOFF PASS, helm_cfg_b0 SIGNOFF PASS

What stays open
---------------

This run leaves the README's open list as it was, less the two items it
mends. The top's worst hold end now lies at an SRAM input, whose check comes
from a typical-only view, so the top's hold figure is an estimate as the
slice's already was. The top's cell growth beyond the hold cells and the
SRAM clock buffers (172 cells) was not broken down by cause.

Reset tests at other core clock periods
---------------------------------------

Review rows R32 to R34 give what a core reset does to a core-register access
when ``clk`` runs slower than the clock condition of the Helmsmana-CFG
interface specification, section Resets (a period of at most 0.14 times
``apb_clk``'s), and until this run none of it was simulated. After the
sign-off above, the bench's reset tests (``+test=reset_ready,reset_read,
resets``) were run with ``clk`` at other periods, first in Verilator as the
sign-off command builds the bench, then in the simulator. At 1.4 ns,
right at the bound, 272 cases failed, and the failures followed the bench's
grid, not the clock: the bench drops ``rst_n`` 0.1 ns plus a multiple of
0.05 ns after an ``apb_clk`` edge, and at 1.4 ns some ``clk`` edges land on
that grid. ``rst_n`` then falls in the same time step as a ``clk`` edge, and
the model and the RTL see the reset one edge apart. That was worked out for
the first failing case at 1.4 ns and the first two at 1.3 ns. With a half period in ps that
is odd and not a multiple of 5, as A0's (529 ps) and B0's (509 ps) are, no
edge can land on the grid, and every such period passed:

::

    pass reset_clock: clk at 1.01725 ns, the reset tests pass
    pass reset_clock: clk at 1.058 ns, the reset tests pass
    pass reset_clock: clk at 1.102 ns, the reset tests pass
    pass reset_clock: clk at 1.202 ns, the reset tests pass
    pass reset_clock: clk at 1.302 ns, the reset tests pass
    pass reset_clock: clk at 1.398 ns, the reset tests pass
    pass reset_clock: clk at 1.498 ns, the reset tests pass
    pass reset_clock: clk at 1.598 ns, the reset tests pass
    pass reset_clock: clk at 2.002 ns, the reset tests pass
    pass reset_clock: clk at 2.998 ns, the reset tests pass
    pass reset_clock: clk at 4.998 ns, outside the clock condition, 330 reset_ready cases fail as R32 says
    PASS reset_clock

At 4.998 ns, half the ``apb_clk`` period, R32's fault shows: accesses
complete on the acknowledge of their withdrawn request, and reads return other
data (``CTRL reads 00000003, expected 00000000/00000000``, ``DESC_HI 104
reads 80010202, expected 80010201``). So the bench passes up to 0.30 times
the ``apb_clk`` period, above the specification's 0.14, which stays as the
bound that review row R32 derives; the sweep does not show
where between 0.30 and 0.50 the failures begin. A stopped ``clk`` (R33) and a
train of short resets (R34) are still not simulated.

These runs are now ``make checks-reset-clock``, one of the project's checks
and part of the test command. It was seen to fail on bad inputs:
``CHECKS_RESET_CLOCK_PASS="4.998 1.4" CHECKS_RESET_CLOCK_FAIL=1.058`` gave
``FAIL reset_clock: clk at 4.998 ns, exit 1, 330 failed cases``, ``FAIL
reset_clock: clk at 1.4 ns, exit 1, 272 failed cases`` and ``FAIL
reset_clock: clk at 1.058 ns, outside the clock condition, exit 0 and 0
reset_ready cases failed, where R32's failure was expected``, and the target
ended with an error. The check did not run in P20's ``make signoff``, which
came before it.

Integration notes
=================

This note is for the team that places Helmsmana-CFG in the array DSP core. The
ports and their behaviour are in doc/interface.rst; the floorplan and budgets
are in doc/plan.rst.

Placement in the core
---------------------

The block is a long, low rectangle (about 1,180 x 127 um) that sits between
the functional-unit array to its south and the data-memory block to its north,
with the VLIW front end, the AXI interconnect and the APB bridge to its east.

- ``cfg_word`` leaves on the south edge, 1,024 bits under each slice, in
  quadrant order from west to east (quadrant 0 under ``u_slice0``). Within a
  quadrant, part ``j`` (256 bits) lies under the slice's SRAM column ``j``.
  The array's quadrant inputs should sit directly below.
- ``array_exit`` and ``array_status`` enter on the south edge at the east end,
  below the loop controller. The exit path cannot be pipelined, so the array
  should drive them from a register near the pins.
- ``ldst_in`` enters on the north edge over each slice's SRAM columns and
  ``ldst_out`` leaves on the south edge below them, on M5. The bus is two
  register stages long inside the block and is never clock gated.
- ``vliw_*``, ``axi_*``, ``apb_*``, clocks, resets and test ports are on the
  east edge.

The pin orders are committed as flow/helm_slice/pin_order.cfg and
flow/helm_cfg/pin_order.cfg.

Clocks and resets
-----------------

``clk`` runs at 945 MHz for A0 and 983.04 MHz for B0, and ``apb_clk`` at
100 MHz, asynchronous to it. Both run at 100 MHz in scan shift. Port budgets
are counted from the mean clock arrival at the block's port registers, so the
core's tree should deliver ``clk`` at the pin with the latency that the
block's timing view states.

``rst_n`` and ``apb_rst_n`` may be asserted asynchronously and must be held
low for at least 2 cycles of their own clock; each is released inside the
block by its own synchronizer. A command can be sent once ``vliw_cmd_ready``
rises, at least 4 ``clk`` edges after ``rst_n`` rises. The AXI interconnect
must share the core reset, as AXI4 requires.

Test
----

``scan_en`` and ``test_mode`` are high in shift. There are 19 chains, each
with its own ``scan_in`` and ``scan_out`` pin: chain ``4q+c`` is chain ``c`` of
slice ``q``, chains 16 and 17 are the top's core chains, and chain 18 is on
``apb_clk``. The chains invert at every flop, since the kit's scan flop has
only an inverted output. The layout flow writes each level's chain order with
the inversion of every position.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS. Its grid runs on M8
and M9 above the top's signals, which route on M1 to M7, and reaches each
slice's M5 straps. The static drop is budgeted at 1.5% inside the slices and
1.5% in the top, so the core's grid must keep its own drop at the block's
pins within what is left of its budget.

Hand-off views
--------------

The layout flow writes each level's views from its routed database
(``make layout-<level>-final`` and ``make layout-<level>-views``): the GDS,
the LEF abstract, the Liberty timing views at the slow, typical and fast
corners (one corner per session, from constraints without a driving cell),
the netlist and the SPEF. The SDC is the one in constraints/. The fakeram
views have no layout, so the GDS holds the SRAMs as empty cells, to be
replaced by the memory compiler's layouts at chip level. The README says which
views have been built from a clean routed database so far.

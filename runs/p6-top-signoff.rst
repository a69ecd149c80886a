P6: first whole sign-off of the top at A0
=========================================

The routed top of run P5 (R8, flow of commit a0dc43b) went through the whole
sign-off run, ``signoff run signoff/helm_cfg.toml``, at A0 (1,058.2 ps), with
the slice of run P4 as its hardened block. The project's own checks ran on the
same databases.

Sign-off lines
--------------

::

    PASS  slack        45 of 45 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  routing      5 of 5 items passed
    FAIL  structure    6 of 7 items passed
            fail unread_input: apb_paddr[0], apb_paddr[1]
    FAIL  crossings    7 of 8 items passed
            fail reset/rst_n: rst_n reaches u_slice0.rst_n, which is no flip-flop, ...
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 31 pins over; worst bus_repeater1172/A 0.4102 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 71.058 ps (at most 60), u_loader.beat_data[38]/CLK; 83 of 1334 pins over
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.0511 % (at most 1.5), 14.4 mV at u_slice1 (402.924, 63.72)

``lvs`` passed (7 of 7, by tracing the GDS's metal to the cells' pins, since
the kit has no LVS deck). The DRC deck splits the top into 310 windows and had
finished 33 of them after about 9 minutes, roughly two hours for all, so the
run was stopped to land this work. The finished windows hold 12,646 markers,
with classes such as M6.W.2 and V5.M6.AUX.2 among them; whether they go
beyond a stock block's classes is for the next DRC run.
So ``drc``, ``levels``, ``goals`` and ``record`` have
no result for the top yet, and the run printed no verdict. The next whole run
of the top leaves ``drc`` to a run of its own.

Diagnosis and what followed
---------------------------

- ``structure``: the specification ignores the byte address bits 1:0 of APB,
  so the two inputs are read by nothing. They are now listed under
  ``[[allow]]`` with that reason.
- ``crossings``: the synchronized core reset goes straight to each slice's
  ``rst_n`` pin, and inside the slice into one east-edge register. The check
  sees the slices as macros and stops at their pins. The entry for these four
  pins now says so, as a crossing taken on its reason, and the slice's own
  sign-off judges the register behind the pin. A rerun of the two checks alone
  (``--only structure,crossings``) passed both.
- ``electrical``: each fill and issue bus crosses a slice as one 273 um hop
  on M6 between channels, where the repeaters must stand. An M6 reserve over
  the slices spread the bus and took the count from 364 pins (R5) to 31. Open.
- ``clocks``: the loader's registers sit in the crowded east strip, and their
  leaf buffers stand too far from them. Open.
- ``ir``: VDD passes; VSS peaks at 2.05% over slice 1. Not diagnosed yet.

Project checks
--------------

==========================  ================================================
check                       result
==========================  ================================================
port-register skew, top     core_clk -17.6 / +30.3 ps of the mean at SS,
                            -10.2 / +18.1 ps at FF (window 50.9 ps): pass
SLVT share, top             0%: pass
flat timing, func           setup +31.3 ps (SS), +256.8 ps (FF); hold +8.8 ps
                            (SS), -11.1 ps (FF, TNS -1,665 ps): fail
flat timing, shift          hold -11.1 ps (FF): fail
==========================  ================================================

The flat hold misses end at the top's input registers (``u_loop.cmd_prefetch``,
``u_loop.cmd_number``, ``u_loader.beat_data``) and at slice 3's ``ldst_in``
stage, where the top alone meets hold by +4.2 ps. The
difference between the two readings is not diagnosed yet.

Every open item stands in signoff/pending with its figure.

.. image:: p5-helm_cfg-route.png
   :width: 700

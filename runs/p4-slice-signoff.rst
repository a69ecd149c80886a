P4: sign-off of the slice at A0
===============================

The routed slice of run P3 (flow of commit c66ee0a) went through the whole
sign-off run, ``signoff run signoff/helm_slice.toml``, at A0 (1,058.2 ps),
in both modes and at the SS, TT and FF corners. The second run judged the
same layout rerouted from its detailed route with the fix below (flow of
commit 1093e3c).

First run
---------

Every check passed but one. The electrical check found two pins past the
320 ps slew limit, on buffers that the placement repair had put on long nets:

::

    FAIL  electrical   7 of 13 items passed, 139 s
            fail slew/func/SS: 2 pins over; worst rebuffer6813/A 0.4214 ns (at most 0.32),
                 rebuffer6847/A 0.3377 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst rebuffer6813/A 0.3648 ns (at most 0.32)
    SIGNOFF FAIL helm_slice (not signed off): 26 passed; failed: electrical

The flow's own reports had not shown them: the repair after routing repaired
hold only. It now repairs slew, capacitance and fanout on the extracted wires
first (commit 1093e3c, in flow/common/detail_route_post.tcl).
Rerun from the detailed route: 3 slew violations found, 3 cells resized and 3
buffers inserted, then 255 hold buffers, 0 router violations.

Second run
----------

::

    PASS  electrical   13 of 13 items passed, 141 s
    PASS  slack        36 of 36 items passed, 142 s
    PASS  clocks       10 of 10 items passed, 421 s
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed, 900 s
    PASS  drc          3 of 3 items passed, 915 s
    SIGNOFF PASS helm_slice: 27 passed; not applicable: frozen, antenna,
                 rebuilt, levels, goals, faults, record

=================================  =================  ==================
figure                             first run          second run
=================================  =================  ==================
setup slack, func, SS              +11.6 ps           +11.3 ps
hold slack, func, FF               +0.3 ps            +0.3 ps
slew violations                    2                  0
clock skew / latency               -                  29.0 / 279.2 ps
port-register skew                 -                  14.5 ps
clock slew at TT                   -                  42.2 ps
static IR drop                     -                  0.51%
utilization (placed)               -                  50.2%
power (workload)                   50.4 mW            50.3 mW
mutants (all / control)            90% / 95%          90% / 95%
coverage (lines / branches)        100% / 100%        100% / 100%
=================================  =================  ==================

The figures were recorded with ``--record`` into runs/signoff.csv. The SRAMs'
views are typical only, so the figures that rest on them (their clock-to-out,
setup and hold at the slow and fast corners, and their power) are estimates.
Most of the 50.3 mW is the SRAMs' own Liberty power plus the 3 mW each that
the specification adds for the drop analysis.

Hold at the fast corner has only 0.3 ps to spare. It met, and the
sign-off's own check is the judge, but the margin leaves nothing for the B0
ECO at that corner. The slice's setup slack of +11.3 ps at A0 is 30 ps short
of B0's period, which the B0 ECO rounds must recover.

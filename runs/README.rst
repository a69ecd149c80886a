Runs
====

One row per run that decided something; each has a record beside this table.
Slack is at the slow corner unless a column says otherwise, with the A0 period
of 1,058.2 ps, or B0's 1,017.25 ps where the run names B0. Hold is at the slow
corner before the clock tree and at the fast corner after it. A dash means the
run did not reach that figure.

=========  ==========  ===============  ==========  =========  =========  ==========  =====  =========  =========================
run        level       stage reached    WNS (ps)    TNS (ps)   hold (ps)  overflow    DRC    area um2   record
=========  ==========  ===============  ==========  =========  =========  ==========  =====  =========  =========================
P1         helm_slice  placement        +108.7      0          +20.1      -           -      13,297     p1-first-placement.rst
P1         helm_cfg    placement        +11.6       0          +37.4      -           -      -          p1-first-placement.rst
P2         helm_cfg    placement        +122.4      0          +28.5      -           -      -          p2-hop-and-slice-route.rst
P2 C1      helm_slice  clock tree       -149.7      -          -208.3     ~10,000     -      -          p2-hop-and-slice-route.rst
P2 R4      helm_slice  global route     -26         -          -          793         -      -          p2-hop-and-slice-route.rst
P2 pass2   helm_slice  detailed route   -3.9        -          -14.3      632         26     14,538     p2-hop-and-slice-route.rst
P3 r11     helm_slice  final            +8.3        0          +4.9       0           0      14,418     p3-slice-routed.rst
P3         helm_cfg    placement        +63.6       0          +51.7      -           -      -          p3-slice-routed.rst
P4         helm_slice  sign-off PASS    +11.3       0          +0.3       0           0      14,418     p4-slice-signoff.rst
P5 T0      helm_cfg    global route     -825        -          -821       585         -      -          p5-top-clock-and-route.rst
P5 R1      helm_cfg    detailed route   -282        -31,503    -24.9      14          114    -          p5-top-clock-and-route.rst
P5 R5      helm_cfg    sign-off FAIL    -162.4      -3,973     met        11          0      126,003    p5-top-clock-and-route.rst
P5 R8      helm_cfg    sign-off FAIL    +15.8       0          +4.2       558         0      126,017    p5-top-clock-and-route.rst
P6         helm_cfg    sign-off FAIL    +15.8       0          +4.2       -           0      126,017    p6-top-signoff.rst
P7         helm_cfg    sign-off, part   +53.5       0          +8.0       582         0      125,847    p7-top-grid-and-clock-tree.rst
P8         helm_slice  sign-off PASS    +7.6        0          +10.0      -           0      14,450     p8-slice-hold-and-reviewed-top.rst
P8         helm_cfg    sign-off OPEN    +69.8       0          +8.5       842         0      125,958    p8-slice-hold-and-reviewed-top.rst
P9 B0      helm_slice  sign-off PASS    +8.1        0          +10.0      -           0      14,450     p9-slice-b0.rst
P10        helm_cfg    sign-off OPEN    +50.3       0          +11.5      181         0      125,948    p10-top-drc-and-b0.rst
P11        helm_cfg    sign-off, part   +76.7       0          +11.1      0           -      -          p11-bus-hops-spread.rst
P12        helm_slice  sign-off PASS    +7.6        0          +10.0      0           0      14,450     p12-top-on-r23.rst
P12 B0     helm_slice  sign-off PASS    +8.1        0          +10.0      0           0      14,450     p12-top-on-r23.rst
P12        helm_cfg    sign-off FAIL    +85.8       0          +12.2      0           0      126,042    p12-top-on-r23.rst
P12 B0     helm_cfg    sign-off FAIL    +65.4       0          +12.2      0           0      126,042    p12-top-on-r23.rst
P13        helm_slice  release PASS     +7.6        0          +10.0      0           0      14,450     p13-release-1.0.rst
P13 B0     helm_slice  release PASS     +8.1        0          +10.0      0           0      14,450     p13-release-1.0.rst
P13        helm_cfg    release PASS     +85.8       0          +12.2      0           0      126,042    p13-release-1.0.rst
P13 B0     helm_cfg    release PASS     +65.4       0          +12.2      0           0      126,042    p13-release-1.0.rst
P14        helm_slice  sign-off PASS    +6.7        0          +8.7       0           0      14,350     p14-release-1.1-base.rst
P14 B0     helm_slice  sign-off PASS    +4.3        0          +8.7       0           0      14,350     p14-release-1.1-base.rst
P14        helm_cfg    sign-off PASS    +83.1       0          +9.6       0           0      125,753    p14-release-1.1-base.rst
P14 B0     helm_cfg    sign-off PASS    +62.7       0          +9.6       0           0      125,753    p14-release-1.1-base.rst
P15        helm_slice  release PASS     +6.7        0          +8.7       0           0      14,350     p15-release-1.1.rst
P15 B0     helm_slice  release PASS     +4.3        0          +8.7       0           0      14,350     p15-release-1.1.rst
P15        helm_cfg    release PASS     +83.1       0          +9.6       0           0      125,753    p15-release-1.1.rst
P15 B0     helm_cfg    release PASS     +62.7       0          +9.6       0           0      125,753    p15-release-1.1.rst
P16 A      helm_slice  final, trial     +5.6        0          +7.3       0           -      -          p16-release-1.2.rst
P16 E      helm_slice  final, trial     +8.0        0          +10.0      0           -      -          p16-release-1.2.rst
P16 T4     helm_cfg    final, trial     +45.6       0          +5.1       0           -      -          p16-release-1.2.rst
P16 T6     helm_cfg    flat FAIL        +87.1       0          -1.6       0           -      -          p16-release-1.2.rst
P16        helm_slice  release PASS     +8.2        0          +10.1      0           0      14,355     p16-release-1.2.rst
P16 B0     helm_slice  release PASS     +6.8        0          +9.4       0           0      14,355     p16-release-1.2.rst
P16        helm_cfg    release PASS     +86.1       0          +10.2      0           0      125,406    p16-release-1.2.rst
P16 B0     helm_cfg    release PASS     +65.7       0          +10.2      0           0      125,406    p16-release-1.2.rst
P17 R1     helm_cfg    final, trial     +85.7       0          +10.1      0           -      125,404    p17-release-1.2.rst
P17        helm_slice  release PASS     +8.2        0          +10.1      0           0      14,355     p17-release-1.2.rst
P17 B0     helm_slice  release PASS     +6.8        0          +9.4       0           0      14,355     p17-release-1.2.rst
P17        helm_cfg    release PASS     +96.7       0          +10.2      0           0      125,403    p17-release-1.2.rst
P17 B0     helm_cfg    release PASS     +76.3       0          +10.2      0           0      125,403    p17-release-1.2.rst
P17 D      helm_cfg    DRC seeds 1-4    -           -          -          -           0      -          p17-release-1.2.rst
P17 D B0   helm_cfg    DRC seeds 1-4    -           -          -          -           0      -          p17-release-1.2.rst
P18 A      helm_cfg    sign-off, part   +96.7       0          +10.2      0           -      125,403    p18-release-1.3.rst
P18 C      helm_cfg    sign-off, part   +96.7       0          +10.2      0           -      125,403    p18-release-1.3.rst
P18        helm_slice  sign-off PASS    +8.2        0          +10.1      0           0      14,355     p18-release-1.3.rst
P18 B0     helm_slice  sign-off PASS    +6.8        0          +9.4       0           0      14,355     p18-release-1.3.rst
P18        helm_cfg    sign-off PASS    +96.7       0          +1.4       0           0      125,403    p18-release-1.3.rst
P18 B0     helm_cfg    sign-off PASS    +76.3       0          +1.4       0           0      125,403    p18-release-1.3.rst
P18 D      helm_cfg    DRC seeds 1-2    -           -          -          -           0      -          p18-release-1.3.rst
P18 D B0   helm_cfg    DRC seed 1       -           -          -          -           0      -          p18-release-1.3.rst
P19 T1     helm_cfg    final, trial     +85.5       0          +10.2      0           -      -          p19-release-1.3.rst
P19        helm_slice  sign-off PASS    +8.2        0          +10.1      0           0      14,355     p19-release-1.3.rst
P19 B0     helm_slice  sign-off PASS    +6.8        0          +9.4       0           0      14,355     p19-release-1.3.rst
P19        helm_cfg    sign-off PASS    +90.4       0          +2.4       0           0      125,372    p19-release-1.3.rst
P19 B0     helm_cfg    sign-off PASS    +54.2       0          +2.4       0           0      125,372    p19-release-1.3.rst
P19 R      helm_slice  release PASS     +8.2        0          +10.1      0           0      14,355     p19-release-1.3.rst
P19 R B0   helm_slice  release PASS     +6.8        0          +9.4       0           0      14,355     p19-release-1.3.rst
P19 R      helm_cfg    release PASS     +90.4       0          +2.4       0           0      125,372    p19-release-1.3.rst
P19 R B0   helm_cfg    release PASS     +54.2       0          +2.4       0           0      125,372    p19-release-1.3.rst
P19 D      helm_cfg    DRC seeds 1-4    -           -          -          -           0      -          p19-release-1.3.rst
P19 D B0   helm_cfg    DRC seeds 1-4    -           -          -          -           0      -          p19-release-1.3.rst
P20        helm_slice  sign-off PASS    +8.2        0          +10.1      0           0      14,355     p20-release-1.3.rst
P20 B0     helm_slice  sign-off PASS    +6.8        0          +9.4       0           0      14,355     p20-release-1.3.rst
P20        helm_cfg    sign-off PASS    +98.0       0          +10.0      0           0      125,407    p20-release-1.3.rst
P20 B0     helm_cfg    sign-off PASS    +77.6       0          +10.0      0           0      125,407    p20-release-1.3.rst
P20 R      helm_slice  release PASS     +8.2        0          +10.1      0           0      14,355     p20-release-1.3.rst
P20 R B0   helm_slice  release PASS     +6.8        0          +9.4       0           0      14,355     p20-release-1.3.rst
P20 R      helm_cfg    release PASS     +98.0       0          +10.0      0           0      125,407    p20-release-1.3.rst
P20 R B0   helm_cfg    release PASS     +77.6       0          +10.0      0           0      125,407    p20-release-1.3.rst
P20 D      helm_cfg    DRC seeds 1-9    -           -          -          -           0      -          p20-release-1.3.rst
P20 D B0   helm_cfg    DRC seeds 1-9    -           -          -          -           0      -          p20-release-1.3.rst
=========  ==========  ===============  ==========  =========  =========  ==========  =====  =========  =========================

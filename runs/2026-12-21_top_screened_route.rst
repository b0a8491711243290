Top routed with the strip screen
================================

The top was placed again with the strip screen at 30% (flow commit 5bb7ed4,
``runs/2026-12-21_top_strip_screen.rst``), from the floorplan and I/O
placement of 8042d85, whose inputs had not changed, and taken through the
tree, global route and a detailed route bounded at ten passes, all at 12
threads. The partition's views are those of its second route.

After the tree, setup was repaired to -0.052 ns on one endpoint and hold
was met with 2,403 hold buffers (the last top without the screen reached
-0.452 ns with 2,679, before the flow's estimates took sign-off's
capacitance scale). The tree took 25 minutes and the global route 11::

    [INFO RSZ-0094] Found 2112 endpoints with setup violations.
        final | ... |   -0.054 | ... |     17 | u_pbuf/g_pair\[2\].u_pair/u_sram_...
    unchain: 99 chained sg13g2_buf_1 rebuffer cells
        final | ... |   -0.052 | ... |      1 | u_pbuf/g_pair\[3\].u_pair/u_sram_...
    [INFO RSZ-0046] Found 1592 endpoints with hold violations.
        final |       0 |    2403 |            0 |    +0.9% |   0.030 |   0.000 | ...

    Total          3652927       1056320           28.92%             7 /  6 / 435
    [INFO GRT-0018] Total wirelength: 9347983 um

The global route kept 435 overflows against 1,163 without the screen
(``doc/vdec_top_congestion_screened.png``). What is left lies at the east
mouth of the second channel, above the second pair's lower macro.

Detailed route
--------------

====  ========================  ========================  ==========
pass  violations, screened      violations, unscreened    time (min)
====  ========================  ========================  ==========
0     53,269                    61,010                    22
1     25,856                    34,877                    19
2     23,686                    32,591                    17
3     3,707                     9,405                     18
4     1,223                     6,065                     4
5     745                       4,752                     3
6     653                       3,770                     3
7     558                       3,326                     3
8     448                       -                         2
9     270                       -                         3
10    99                        -                         2
====  ========================  ========================  ==========

The unscreened column is the full route of 8042d85 at 8 threads (top full
route run record). The bounded route ended after 1 h 44 min with 99
violations and wrote its database. ``flow/scripts/route_continue.tcl``
then ran the router again on that database for 20 more passes at 10
threads: the router kept the wires it read and started from the same 99
violations, and ended at 33 after 14 minutes::

    99 99 99 80 80 59 56 55 54 54 54 52 51 47 46 43 43 42 40 37 33

All 33 are shorts, 20 on Metal4 and 13 on Metal5, and 20 of them touch
``VDD`` or ``VSS``. They lie at x = 1,530 to 1,610 um and y = 1,213 to
1,262 um, inside the second pair's lower macro below its pin edge, where
the nets of that channel's east mouth cross the macro's Metal4 supply
pins. The flow then put the fillers in again and wrote the final database
and GDS (``doc/vdec_top_routed.png``). The router's antenna check found
634 nets over the ratio, since the top skips antenna repair.

A second continuation of 30 passes, started and stopped during its pin
access to give the sign-off run the cores, was run again after the
sign-off run at 10 threads. It read 34 violations on the continued
database and ended at 11 after about 30 minutes, falling by about one a
pass::

    34 34 34 34 30 30 28 28 24 24 23 23 20 20 20 20 17 17 17 16 16 16 16 16 19 15 15 11 11 11

That database was not put through the fillers, the final stage or
sign-off, so every figure below is from the layout with 33.

Sign-off
--------

``signoff run signoff/vdec_top.toml`` ran on this layout with every check
but the DRC (``--only``, 8 threads, 55 minutes), and with the DRC alone in a
run of its own (4 threads). The DRC run gave no verdict: its deck parts run
one thread each on the 432 MB flattened GDS, three of them had ended after
1.5 hours with no marker, and the others were still running when the
session's time ran out. The first run's verdict and the lines behind the open
items::

    SIGNOFF FAIL vdec_top (not signed off): 22 passed; failed: levels; open: routing,
      antenna, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt,
      faults; not run: drc
    OPEN  routing      4 of 8 items passed
            fail rules/Short/Metal4: 20 ..., rules/Short/Metal5: 13 ..., Metal_Spacing/TopMetal1: 1
            fail shorts: 18 shorts: VSS to u_pbuf/g_pair[1].u_pair/wdata_b[45] on Via4 at 1529.760 1258.320 um, ...
    OPEN  lvs          12 of 14 items passed
            fail shorts: 3 shorts: VDD [...] with u_pbuf/g_pair[3].u_pair/u_sram_b/net2243 [...]
    OPEN  slack        34 of 42 items passed
            fail setup/func/slow_1p08V_125C: -2.1947 ns, u_pbuf/hold_q$_DFF_PN0_/Q to
              u_pbuf/g_pair[3].u_pair/u_sram_a/core_wdata_q[34]$_DFF_PN0_/D; 848 of 21053 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.21371 ns, u_bist/b_addr[5]$_DFF_PN0_/Q to u_idwt/bist_addr[5]
    OPEN  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 1104.9 ps (at most 150), ...; 3 of 9526 pins over
    OPEN  electrical   6 of 19 items passed
            fail slew/func/slow_1p08V_125C: 3288 pins over; worst wire5628/A 5.903 ns (at most 1.2)
            fail capacitance/func/slow_1p08V_125C: 120 pins over; worst fanout6738/X 1398 fF (at most 600)
    OPEN  antenna      0 of 1 items passed
            fail nets: 635 nets break an antenna rule
    FAIL  levels       0 of 1 items passed
            fail vdec_idwt: no run of its own has judged this GDS

Against the one-pass route of 8042d85 that the previous sign-off run read,
the figures moved as follows.

========================  ==============  ================
check                     one-pass route  screened route
========================  ==============  ================
routing rule violations   27,033          34
LVS shorts                2,909           3
setup WNS, slow           -9.744 ns       -2.195 ns
hold WNS, fast            -0.593 ns       -0.214 ns
slew pins over, slow      4,948           3,288
antenna nets              694             635
port skew                 0.888 ns        met
========================  ==============  ================

The setup and transition misses come from the route itself, since the top
has no repair after the tree: the worst setup path runs from the buffer's
``hold_q`` to every bank wrapper's write-data registers, and the worst slew
is on long fanout nets of the BIST mask. A transition and timing ECO on
this database is the next step. ``levels`` fails because the partition's
last whole sign-off run judged an ECO trial's GDS, not the second route's;
a whole run of the partition was started on it.

DRC
---

The DRC ran again on the same GDS in a run of its own
(``signoff run signoff/vdec_top.toml --only drc --out build/signoff/top_drc
-j 7``, commit 8909c27, with the top's patience raised from 4 to 12 so that
no deck part is cut short). It took 2 h 7 min: 36 minutes to flatten the
layout with the partition into the checked GDS, then the deck parts at up
to seven at a time (the slowest, ``extra0``, 87 minutes), beside the ECO
runs below. Verdict for the check: open, one error::

    OPEN  drc          3 of 4 items passed, 7595 s
            fail rule/TM1.b: 1 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.'
              at (1563.97, 1238.08) in vdec_top
            note: black boxes, not checked inside: vdec_idwt (passed in build/signoff/idwt/report.json)
            note: density was not checked

The one error is the router's own TopMetal1 spacing violation, inside the
short region over the second pair's lower macro (routing row). Every other
rule of the kit's decks passes on the top. With this run, every check of
the top's sign-off has run on the screened route: the whole run above
without the DRC, and the DRC here.

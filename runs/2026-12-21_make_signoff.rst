make signoff from a clean checkout
==================================

``make signoff`` (``scripts/signoff_all.sh``) rebuilds both levels from
the committed sources to GDS, runs the sign-off command at both levels and
then the project's own checks. Its steps add up to more than a session, so
it runs over sessions from one work folder: a call cut off by a session's
end goes on from the last stage that ended when it is made again.

Set-up
------

A fresh clone of the repository in ``/var/cache/vdec-msignoff/main``, with
no ``build`` folder, so that every stage ran from the committed files.
Called as ``FLOW_CORES=10 IDWT_SIGNOFF_JOBS=4 make signoff``. The partition's
sign-off run goes beside the top's flow (four jobs), since the top's flow
only reads the partition's views and GDS.

Commit 0e64799 made the call resumable: the finish, view and route-round
stages keep marks, so a second call finds them done and does not write
new partition views, which the top's synthesis reads as sources and would
have redone with every stage after it.

First call (0e64799)
--------------------

Started 17:00. Stage times of the partition::

    1_2_yosys          0:32
    2_1_floorplan      0:43
    3_3_place_gp       1:24
    3_4_place_resized  2:22
    3_5_place_dp       1:31
    4_1_cts            8:37
    5_1_grt           41:37

The rebuild is not the partition's database of record. The stage
databases' hashes (ORFS's log summary) equal those of record up to global
placement and part from the resize step on: the layouts of record were
placed before the flow's wire estimates took sign-off's capacitance scale
(commit 1b7a51b) and routed after it, so no single commit rebuilds them.
With the scale, the resize step inserted 4,805 buffers in 856 nets (4,742
in 802 before) and resized 309 cells (265), and the global route, which
left no overflow on the layout of record, leaves 124::

    Total          1001914        378109           37.74%             8 /  1 / 124

all of it over the ends of the row store's second and fourth macros
(x = 425 to 550 and 925 to 1,100 um, y = 650 to 1,025 um), where the
channel between them meets the macros' edges: the global router, with no
capacity under Metal5 over the macros, routes through with congestion
allowed. The detailed route finds the same places: after 20 passes it
still had about 360 violations, nearly all shorts on Metal4 to ``VDD`` and
``VSS`` over those macro ends::

    Viol/Layer      Metal4   Via4 Metal5
    Cut Spacing          0      3      0
    Metal Spacing        7      0     10
    Short              384      0     38

The route's violations pass by pass (the layout of record routed clean
in seven)::

    21617 8822 7940 821 528 510 502 499 453 446 446 444 444 442 418 415
    415 584 403 367 360 307 302 (23rd pass at 20%)

The later passes took five to seven minutes each, so the router's 64
passes would not have ended within the session, and the ECO after it
routes every wire again on the same global route, whose overflow caused
the shorts. The call was stopped in the 23rd pass (19:50, 2 h 50 min in),
before any database of the route was written; nothing after the
partition's route ran. ``build/signoff/summary.txt`` holds only the
commit line, since the summary is written step by step.

Result of the first call: the committed flow does not rebuild a routable
partition. The cause is a channel with no margin, not a fault of the
call, and is worked on before the next call (see the partition's
channel probes below).

Partition channel probes
------------------------

Both probes started from the rebuild's synthesis with the committed flow
and ran to global route without the repair there
(``SKIP_INCREMENTAL_REPAIR=1``), at 7 threads each, side by side:

=======================  =====================  ==========================
probe                    global route overflow  setup after the tree
=======================  =====================  ==========================
rebuild, 100 um, 0.70    124                    -0.107 ns, 26 endpoints
100 um, density 0.65     126                    not read
120 um channels, 0.70    0 (57 s)               -0.329 ns, 1 endpoint
=======================  =====================  ==========================

A lower placement density spreads the cells but leaves the channel's
mouths as full. Channels of 120 um take the overflow to none, and the
global route ends in 57 seconds instead of 315. The worst path after the
tree is later (``ev_sat``, one endpoint) with the row store 40 um taller;
the repair at global route and the ECO follow it. The stack is 1,121.0 um
high and the band north of it 343 um (floorplan document). The partition's
route is also bounded at 30 passes now, so that a route that does not
close writes its database.

Second call (6af7ba4)
---------------------

The first call's clone was kept as ``/var/cache/vdec-msignoff/first_call``
and a fresh clone of 6af7ba4 started at 20:19 with the same settings.
Stage times of the partition and what they left::

    1_2_yosys          0:50
    2_1_floorplan      0:52
    3_3_place_gp       1:49
    3_4_place_resized  2:41
    3_5_place_dp       1:23
    4_1_cts            5:23
    5_1_grt           11:02   0 overflows; repair: setup -1.409 -> -0.378 ns (28 endpoints), hold met
    5_2_route                 18304 7412 7217 144 0 violations in five passes, then the antenna loop
    5_2_route       1:05:01   the stage's antenna loop: 534, 29 and 1 diodes, 0 antenna nets
    5_4_eco                   on the flow's extraction (sign-off's capacitance scale):

    eco before: setup -0.813 ns (TNS -33.43), hold -0.110 ns, slew violations 252, capacitance violations 0
    eco repaired: setup -0.431 ns (TNS -3.64), hold 0.030 ns, slew violations 73, capacitance violations 0
    eco edits: 297 cells new or resized, 0 removed, wires of 36465 nets destroyed
    [INFO GRT-0012] Found 101 antenna violations.   (then 39, 6 and 0 on the ECO's global route)

On 120 um channels the routed partition reads -0.813 ns before the ECO,
where the layout of record read -1.824 ns at sign-off on its second route
(the flow's extraction and sign-off's differ, so the two are compared
only loosely). The ECO's detailed route was running when the session's
runs had to stop; the call goes on from the ECO stage when it is made
again from this work folder.

Second call, continued (third call from the same folder)
--------------------------------------------------------

The call was made again from the same work folder (same clone of
6af7ba4, ``FLOW_CORES=10 IDWT_SIGNOFF_JOBS=4 make signoff``) at 22:51 the
next session. The marks held: it began at the partition's ECO stage, which
the stopped call had not ended, and did not run the earlier stages again::

    5_4_eco         ECO route 25578 13132 12440 645 98 0 violations in six passes (22:51 to 23:42)
    eco after:  setup -0.882 ns (TNS -27.82), hold -0.040 ns, slew violations 81  (flow's extraction, after the route)
    5_5_eco_antennas  52 antenna nets; 70 diodes, then 2 nets and 2 diodes, then none (23:42 to 00:01)
    idwt-flow  pass  4421 s       final stage and GDS at 00:04
    idwt-views pass    98 s       three corners, one session each, 00:06

The route of the ECO gave back what its repair had won on the extraction
before it (-0.431 to -0.882 ns), as on the second route's ECO. The
partition's whole sign-off run then went beside the top's flow::

    SIGNOFF FAIL vdec_idwt (not signed off): 24 passed; failed: record; open: slack, clocks, electrical
        fail setup/func/slow_1p08V_125C: -0.89132 ns, u_vlift/stage3_high[18] to u_vlift/u_write_high/g_entry[1].value[18]; 31 of 13154 endpoints miss
        fail output_setup/func/slow_1p08V_125C: -0.45456 ns, u_vlift/u_write_low/read_ptr[0] to vl_wl_wdata[46]; 28 of 441 endpoints miss
        fail port_skew/func/slow_1p08V_125C/clk: 0.51237 ns (at most 0.5), u_vlift/u_write_store/g_entry[0].value[48]/CLK at 3.53, mean 3.017
        fail slew/func/typ_1p20V_25C: 274.1 ps (at most 150), 70 of 6253 pins over
        fail slew/func/slow_1p08V_125C: 78 pins over; worst wire1863/A 1.914 ns (at most 1.2)
        fail hold_slack_ns: 0.001654, recorded as -0.16559
        fail power_mw: 40.849, recorded as 39.78
        fail setup_slack_ns: -0.89132, recorded as -1.8244

DRC, LVS, antennas, routing and the port buffers pass (the scan stitch's
port buffers of d025927: none of the partition's scan ports meets a flop
directly now). The record check compares with the row in the clone's own
``runs/signoff.csv``, which at 6af7ba4 still held the second route's
figures; the row renewed afterwards on main (the ECO with the antenna
loop, -1.292 ns) would not have matched either, since the rebuilt
partition is a different layout. Against the partition's database of
record up to now, the rebuild is better in every figure that sign-off
reads: setup -0.891 against -1.292 ns (31 endpoints against 234), output
setup -0.455 against -0.297 ns (worse), hold met, slew pins 78 against
142, port skew 0.512 against 0.785 ns, clock slew 274 against 364 ps.

The worst setup path is now in the odd step of the vertical lift: 85
cells from ``stage3_high[18]`` to the write store, with one
``sg13g2_xnor2_1`` driving 87 fF at a slew of 1.13 ns (0.96 ns)::

     2   33.0818    0.1464    0.4547    3.7026 ^ u_vlift/stage3_high[18]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     1   86.8386    1.1303    0.9569    4.6596 ^ u_vlift/g_odd[1].u_odd/_251_/Y (sg13g2_xnor2_1)
                    0.1986    0.0025   11.5565 v u_vlift/u_write_high/g_entry[1].value[18]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                       -0.8913   slack (VIOLATED)

The rebuilt partition is therefore taken as the database of record
(copied to ``build/flow/idwt_msig``), and its record row is renewed by a
whole run with ``--record`` on main (see below). The top's flow in the
same call reads this partition's views, so the top's runs from here on
use the views of the partition of record.

The record row was renewed on main (commit 0cdda62, whose partition flow
and RTL are those of 6af7ba4) by a whole run with ``--record`` on the copy
(``-D layout=build/flow/idwt_msig/results --out build/signoff/idwt_msig
-j 4``, 49 minutes)::

    SIGNOFF OPEN vdec_idwt (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, goals, faults, record

with the same figures as the call's own run: setup -0.891 ns, hold
0.002 ns, 40.85 mW, 714,487 um2 of cells, 2.765 m of wire
(``runs/signoff.csv``). The pending rows of the partition and the top's
levels row now give this layout's figures. The routed picture is
``doc/vdec_idwt_routed_rebuild.png``.

The top in the same call
~~~~~~~~~~~~~~~~~~~~~~~~

On the rebuilt partition's views, at 10 threads (``make top-synth
top-route top-final``)::

    1_2_yosys          1:30
    3_3_place_gp       1:15   28 scan port buffers (FLW-0727)
    4_1_cts           32:33
    5_1_grt           35:38   377 overflows (Metal2 62, Metal3 49, Metal4 87, Metal5 149, TopMetal1 30)
                              repair: setup -0.130 ns (worst tenth), hold met with 229 buffers
    5_2_route       1:47:36   55595 27670 25346 4061 1500 983 810 633 549 361 196 violations
    round 1 (20)     about 40 min   195 ... 115 108 48 43 42 41 153 42 35 35 violations; 589 antenna nets

The global route and its repair came out better than the second probe's
(417 overflows, -0.329 ns, one hold endpoint left), on another partition
view and thread count; no endpoint was left failing hold, so the hold
fallback, which this call's commit does not have, would not have acted.
The first route's ten passes ended at 196 violations where the screened
route of record had ended at 99 in eleven, and the first continuation
round at 35 where that route had 33. The top skips the flow's antenna
repair, so its antenna nets are left to the check, as on the layout of
record.
    round 2 (30)     about 17 min   35 35 35 31 31 22 22 18 18 15 15 14 14 13 13 13 12 12 11 11 11 6 2 2 2 2 2 1 1 0 violations
    round 3 (60)     10 min         0 violations; 590 antenna nets
    top-flow  pass  15479 s         final stage and GDS at 04:24

The top routed in detail to no router violation from a clean checkout,
the first top layout to do so: the second round ended at 0, the third
found none, and the final stage wrote the database, the extraction and
the GDS. The antenna nets (590) are left to the check, since the top
skips the antenna repair. The top's sign-off run started at once and
was running when this session's runs had to stop; it does not resume
mid-run, so the next call runs it whole (about 3 h with the DRC), then
the own checks.
The routed picture of that top is ``doc/vdec_top_routed_rebuild.png``.

Third call: to the end (2026-12-22)
-----------------------------------

Made again from the same work folder (``FLOW_CORES=10 IDWT_SIGNOFF_JOBS=4
make signoff``). Every flow step found its marks and ran nothing; both
sign-off runs ran whole, then the own checks. Its summary
(``build/signoff/summary.txt`` of the work folder)::

    commit 6af7ba4e5999ed448ab46ec2a4c609f796185e0d
    idwt-flow            pass      2 s
    idwt-views           pass      0 s
    top-flow             pass      2 s
    signoff-idwt         FAIL   2125 s
    signoff-top          FAIL   6821 s
    flat-timing          FAIL     94 s
    flat-timing-bad      pass    155 s
    scan-shift           pass    251 s
    scan-shift-bad       pass     69 s
    reset-x              pass      1 s
    reset-x-bad          pass      1 s
    hold-area            pass      8 s
    hold-area-bad        pass     15 s
    outline              pass      6 s
    outline-bad          pass      5 s
    make signoff: some steps failed, see build/signoff/summary.txt

So ``make signoff`` has run to its end from a clean checkout: both levels
rebuilt to GDS, the sign-off command at both levels, and the own checks,
each with its spoilt input, which each check rejected (the ``-bad`` steps
pass when the check fails on the spoilt input).

The partition's run gives the same figures as in the second call and ends
``SIGNOFF FAIL`` on the record check alone (the clone's record row is the
second route's; on main the row of this layout stands). The top's run::

    SIGNOFF FAIL vdec_top (not signed off): 21 passed; failed: routing, drc, lvs;
        open: antenna, slack, clocks, electrical, levels, record
    FAIL  routing   fail pending/*: nothing fails under the pending row vdec_top:routing: remove the row
    FAIL  drc       fail pending/*: nothing fails under the pending row vdec_top:drc: remove the row
    FAIL  lvs       fail pending/*: nothing fails under the pending row vdec_top:lvs: remove the row
    OPEN  antenna   590 nets break an antenna rule (worst fanout_net_4061, Metal5, ratio 443.44)
    OPEN  slack     setup/func/slow -1.4012 ns, u_pbuf/captured_macro_q[15] to u_pbuf/fm_rd_rdata[30], 385 of 21053 endpoints
                    hold/func/slow -0.30623 ns, a bank wrapper's core_wmask_q[51] to its macro's A_BM[51], 36 endpoints
                    hold/func/typ -0.19136 ns (74 endpoints), hold/func/fast -0.13697 ns (154 endpoints), shift alike
    OPEN  clocks    slew/typ 900.06 ps on 3 of 9526 pins; port_skew/shift/slow 1.2339 ns (at most 1.2), 48 registers
    OPEN  electrical  slew/slow 1520 pins over (worst 3.633 ns, BIST data registers), capacitance/slow 6 pins
    OPEN  levels    build/signoff/idwt/report.json says FAIL
    OPEN  record    runs/signoff.csv has no row for vdec_top

The three failed checks are the clone's pending rows for the screened
route: on this layout the router, the kit's DRC decks (density not
checked) and LVS find nothing. This top is the first with routing, DRC and
LVS clean. Its worst setup path, from the run's slow-corner report::

     2 127.08 0.805 0.882  5.067 ^ u_pbuf/captured_macro_q[15]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     ...
     1  18.59 0.437 0.784  8.710 ^ u_pbuf/_13703_/Y (sg13g2_o21ai_1)
     1 362.83 3.517 2.654 11.618 ^ u_pbuf/_13705_/Y (sg13g2_nor3_2)
     1  40.04 0.163 0.966 12.584 ^ u_pbuf/wire3600/X (sg13g2_buf_8)
                               12.974   data arrival time
                               -1.4012  slack (VIOLATED)

one ``sg13g2_nor3_2`` driving 363 fF, which a post-route transition repair
would buffer; the hold misses sit at a bank wrapper's write-mask pins into
its macro. The top has no post-route repair (its ECO's route has not ended
within a session).

The own checks on this top and the partition of record::

    flat func slow     setup -1.401 (438 endpoints)   hold -0.306 (90)   FAIL
    flat func fast     setup  1.869                   hold -0.137 (294)  FAIL
    flat shift slow    setup 17.788                   hold -0.306 (99)   FAIL
    flat shift fast    setup 18.840                   hold -0.173 (321)  FAIL
        and in each: 25 nets with parasitics that miss some loads, 4,640 SPEF warnings
    SCAN PASS top: 16 of 16 chains shift their pattern
    RESET-X PASS: 12 control outputs known in reset from clk cycle 2 and after release from cycle 20 to 47
    ok   vdec_top: hold repair 4019 cells, 65810 um2, 4.82% of the standard-cell area (limit 10%)
    ok   vdec_idwt: hold repair 1019 cells, 16640 um2, 2.33% of the standard-cell area (limit 10%)
    outline vdec_top 6_final: core 3158.40 x 2105.46 um, aspect 1.500, flat utilization 54.0%, passed

Flat timing equals the top's own sign-off figure for setup (-1.401 ns); its
misses stand in the ``flat_timing`` pending row.

This top is now the top's layout of record (copied to
``build/flow/top_msig``). The top's configuration takes its synthesis and
partition-view folders as variables, so that it is judged on the files it
was built from (commit 0b642c4), and its whole run with ``--record`` on
main follows below.

The whole run with ``--record`` on main (commit 495d8ad's sign-off
configuration; ``signoff run signoff/vdec_top.toml -D
layout=build/flow/top_msig/results -D synth=build/flow/top_msig/results -D
idwt=build/flow/idwt_msig/results --record --out build/signoff/top_msig -j
10``) ended::

    SIGNOFF OPEN vdec_top (not signed off): 25 passed; open: antenna, slack, clocks, electrical, levels

with the record row written to ``runs/signoff.csv``: setup -1.401 ns,
hold -0.306 ns, 190.2 mW, 1,364,950 um2 of cells, 61,066 cells after
synthesis, 7.82 m of wire. Routing, DRC and LVS pass on this top; the
open items stand in the pending rows.

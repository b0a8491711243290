Partition ECO on the routed database
====================================

The partition's second route (6d33d5b) finished at -1.117 ns of setup and
-0.169 ns of hold after extraction, with 318 slew violations. The ECO stage
(``make idwt-final``, ``flow/scripts/eco.tcl``) repairs that database and
routes it again. Its repair gave, on the extracted parasitics::

    eco before: setup -1.117 ns (TNS -50.98), hold -0.169 ns, slew violations 318, capacitance violations 1
    repair_design      96 nets repaired, 42 buffers, 49 cells resized
    sizing pass        -0.526 ns, 42 endpoints
    buffering pass     -0.517 ns (RSZ-0075 on every net it tried)
    sizing pass        -0.501 ns, 41 endpoints
    hold               354 hold buffers, 467 endpoints at the start

The buffering pass cannot build a buffered net on extracted parasitics, so
it adds nothing. That is open.

Three routes of the same repair
-------------------------------

The first run kept the wires of every net that the repair had not touched
and destroyed those of the 2,832 others (new or resized cells, changed pin
sets, nets to ports and SRAM pins). Track assignment then took every net's
guide, and the router's first pass ended with::

    [INFO DRT-0199]   Number of violations = 515609.
    Short      21397      5 257425     18  56355     19  39162

The run was stopped. The kept wires and the new routes of the same nets lay
on top of each other. The ECO now destroys every signal wire by default
and routes the whole partition again on the incremental global route
(commit 51000b8, ``VDEC_ECO_REROUTE = changed`` keeps the old
behaviour).

The second run routed cleanly in six passes (19,617, 7,829, 7,647, 290, 28
and 0 violations, about 35 minutes at 6 threads). It then found 65 nets
over the antenna ratio. The repair after the detailed route rerouted them
globally, and the next detailed route stopped at once::

    [ERROR DRT-0352] Input route guides are congested.

The ECO writes its database only at the end, so that run was lost too.
Antennas are now repaired on the global route before the detailed route,
as in the routing stage (commit b88dca2), and the routed database is saved as
``5_4_eco_drt.odb`` before the fillers. Whatever the check finds after the
detailed route is reported in ``reports/eco_antennas.log`` and not
repaired.

The clock trees
---------------

Sign-off measures clock slew at the typical corner. With the typical views
and the second route's SPEF, 104 clock pins are over 150 ps, the worst at
403 ps, and the registers' mean arrival is 1.912 ns. The worst pins are the
vertical write store's entry registers, at up to 2.426 ns, which also set
the port skew. Each entry is a gated clock with 64 loads spread over the
lanes, and the tree builder gave it an H-tree of seven levels whose last
buffers drive four to ten registers up to 650 um apart::

    clknet_4_9_0_u_vlift/u_write_store/g_entry[0].entry_clk  sinks 4 span 305 x 355 um
    clknet_4_14_0_u_vlift/u_write_store/g_entry[0].entry_clk sinks 10 span 58 x 340 um

The sink clustering (eight sinks, 50 um) did not apply to these nets
(``Leaf buffers 0`` in the tree log). We tried, in a scratch session on the
second route with placement parasitics at the typical corner, to split
every leaf whose loads span more than 150 um into groups, each driven by a
copy of the leaf buffer on the same input net:

===============================  ========  =====================
placement estimate, typical      as built  leaves split (315
                                           buffer copies)
===============================  ========  =====================
clock pins over 150 ps           37        8
worst clock slew                 296 ps    189 ps
registers' mean arrival          1.845 ns  1.905 ns
latest arrival                   2.086 ns  2.269 ns
===============================  ========  =====================

The slew fell, but the extra loads on the parent nets made the latest
registers later, and the spread that port skew measures grew from 0.24 to
0.36 ns. The split was not adopted. The partition's tree must be built
again with its gated branches clustered, which is open.

The third run repaired antennas on the ECO's own incremental global route,
which was congested, and stopped at once::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The fourth run routed the whole level from a new global route (77
overflows after 30 rounds, commit 5bc64c1). Antenna repair on it found 131
violations, inserted 75 jumpers and 154 diodes, and then rerouted 932 nets
in an incremental loop that had made 27 rounds in 45 minutes when it was
stopped. The partition's ECO now leaves antennas to the check
(``VDEC_ECO_ANTENNAS = 0``).

The fifth run routed in 57 passes to two shorts on Metal5, with 120 nets
over the antenna ratio, and its own extraction afterwards gave::

    eco before: setup -1.117 ns (TNS -50.98), hold -0.169 ns, slew violations 318, capacitance violations 1
    eco after:  setup -1.242 ns (TNS -36.50), hold -0.536 ns, slew violations 158, capacitance violations 2

=======================  ============  ==============
after extraction, slow   second route  fifth ECO run
=======================  ============  ==============
setup WNS                -1.117 ns     -1.242 ns
hold WNS                 -0.169 ns     -0.536 ns
slew violations          318           158
router violations        0             2
nets over antenna ratio  0             120
=======================  ============  ==============

The repair was made on the old route's parasitics, and the new route of the
whole level changed them, so the ECO undid most of its own repair and added
shorts and antennas. The final stage therefore runs from the router's
database again (``make idwt-final``), and the ECO stays a separate target
until it can keep the untouched wires. The second route is the partition's
database of record.

Why the kept wires failed
-------------------------

The incremental global route leaves a guide on every net, and the detailed
router routes every net that has one. A probe on the second route resized
ten ``sg13g2_buf_2`` cells, destroyed the wires of their 18 nets, and
cleared the guides of the 36,414 nets that kept their wires. Track
assignment then took only the 18 nets, and the router's passes gave::

    [INFO DRT-0184] Done with 145 vertical wires in 4 frboxes and 203 horizontal wires in 5 frboxes.
    [INFO DRT-0199]   Number of violations = 276.
    [INFO DRT-0199]   Number of violations = 36.

at about three minutes a pass. The ECO now clears those guides and keeps
the untouched wires by default (commit 48f70b7).

On the whole repair (493 new or resized cells, 354 of them hold buffers,
fillers removed, the wires of 2,832 nets destroyed) that was not enough.
Track assignment took 9,051 vertical and 11,537 horizontal wires, as it
should, but the first pass stood at 397,391 violations at 80% and was
stopped. What differs from the probe (the fillers, the legalized new
cells, the nets to ports and SRAM pins) has not been isolated, so the ECO's
route stays open.

A hold and transition ECO on the old guides
-------------------------------------------

With sign-off's capacitance scale in the ECO's extraction (run record
``2026-12-20_cap_scale``), we ran the ECO on the second route once more
with the repair limited to transition, capacitance and hold
(``VDEC_ECO_SCOPE = hold``), at 3 threads::

    eco before:   setup -1.825 ns (TNS -176.86), hold -0.221 ns, slew violations 523, capacitance violations 3
    eco repaired: setup -1.396 ns (TNS -116.77), hold 0.030 ns, slew violations 100, capacitance violations 0

The repair added 67 buffers and resized 84 cells in ``repair_design`` and
added 302 hold buffers, 453 cells new or resized in all. Keeping the untouched wires with their
guides cleared failed again, at 139,192 violations by 30% of the first
pass. The ECO now destroys every signal wire and lets the router follow
the incremental global route's guides, where untouched nets keep their old
global routes (``VDEC_ECO_REROUTE = guides``, the default since a24fb82).
That route ended clean in five passes (20,248, 8,289, 7,791, 243 and 0
violations, about 50 minutes at 3 threads), and its extraction gave::

    eco after: setup -2.741 ns (TNS -178.20), hold 0.007 ns, slew violations 192, capacitance violations 4

Hold is met, but setup lost 0.9 ns and 76 nets break the antenna ratio,
since the partition's ECO leaves antennas to the check. The worst path
runs through two fanout buffers that ``repair_design`` added on
``u_vlift/state[4]``::

     6    0.162    1.018    0.805    4.588 ^ fanout7779/X (sg13g2_buf_1)
     8    0.480    3.022    2.272    6.860 ^ fanout7778/X (sg13g2_buf_1)

On extracted parasitics the new nets have none, so the resizer saw no wire
load and chose the smallest buffer, which then drives 480 fF over the
lanes. The guide route itself works; the ECO must size what it adds on
estimated wires (the incremental global route's) before the detailed
route, which is open. The second route stays the partition's database of
record.

The ECO now sizes what ``repair_design`` adds on placement estimates
before it reads the extraction back for the timing repair (commit
18be7ee). The second run on the same database, again with
``VDEC_ECO_SCOPE = hold`` and the guide route, at 3 threads::

    eco before:   setup -1.825 ns (TNS -176.86), hold -0.221 ns, slew violations 523, capacitance violations 3
    eco repaired: setup -1.396 ns (TNS -120.04), hold 0.030 ns, slew violations 120, capacitance violations 0
    eco after:    setup -1.751 ns (TNS -146.24), hold -0.013 ns, slew violations 164, capacitance violations 3

The route ended clean in six passes (20,406, 7,963, 7,483, 276, 16 and 0
violations, about two hours at 3 threads on a loaded machine), with 72
nets over the antenna ratio.

====================  ============  ==============  ==============
extraction, sign-off  second route  first guide     second guide
capacitance                         ECO             ECO (sized)
====================  ============  ==============  ==============
setup WNS             -1.825 ns     -2.741 ns       -1.751 ns
hold WNS              -0.221 ns     +0.007 ns       -0.013 ns
slew violations       523           192             164
router violations     0             0               0
antenna nets          0             76              72
====================  ============  ==============  ==============

Hold and slew are much better and setup no worse, but the route still
moves the parasitics enough to leave a few hold endpoints 13 ps short, and
the ECO leaves 72 antenna nets. The result was not put through the
partition's sign-off run within the session, so the second route stays its
database of record. These are the flow's own figures, with the flow's SDC
(scan enable free), not sign-off's.

Setup in scope (flow commit a1de6e1)
------------------------------------

A third run on the second route repaired setup as well
(``VDEC_ECO_SCOPE = all``, the level's passes sizing, buffering and sizing),
with the guide route, at 3 threads. Its first try stopped in the first
sizing pass: after five buffer removals the incremental global route found
no segment at a merged net's pin (GRT-0703). The ECO now runs the setup
passes without buffer removal. The second try::

    eco before:   setup -1.825 ns (TNS -176.86), hold -0.221 ns, slew violations 523, capacitance violations 3
    eco sized:    setup -1.396 ns (TNS -120.04), hold -0.221 ns, slew violations 120, capacitance violations 0
    eco repaired: setup -0.807 ns (TNS -11.27), hold 0.030 ns, slew violations 104, capacitance violations 0
    eco edits: 613 cells new or resized, 0 removed, wires of 36432 nets destroyed
    eco after:    setup -2.447 ns (TNS -218.08), hold 0.007 ns, slew violations 156, capacitance violations 3

The route took 20,123, 8,053, 7,517, 187 and 27 violations in its first
passes and ended at 3 after the stubborn-tile passes (about 1.5 hours), with
69 nets over the antenna ratio. On the extracted parasitics before the
route, the repair reached -0.807 ns; after the route, setup was 1.6 ns
worse. The worst path after it (``u_rowstore/pair_q[1]`` to
``u_vlift/stage3_sat``) loses its time on two long nets driven by
``sg13g2_nand2_2`` cells::

    u_vlift/_2226_/Y                 sg13g2_nand2_2   0.266 pF  slew 1.298  delay 1.080
    u_vlift/g_even[1].u_even/_444_/Y sg13g2_nand2_2   0.394 pF  slew 1.925  delay 1.204

The second of these carried 203 fF on the second route (partition setup
gap analysis), so the new route of that net is about twice as long. The
repair had nothing to say about it, since on the old parasitics it was
not critical enough. Destroying every wire and routing again along the
guides moves the long nets' routes by more than the repair wins, so the
ECO cannot close setup this way. The result was not adopted and the second
route stays the database of record. What is needed is a reroute of the
changed nets only, which failed on the kept wires earlier in this record.

Wires destroyed first (flow commit f034c95)
-------------------------------------------

The incremental global route of the ECO started while every old wire was
still in the database, and counted the wires as obstructions: replayed on
the second route, the global router's total resource was 698,352 against
1,001,914 in the flow's own global route (Metal2 80,787 against 183,913). The nets the
ECO touched were routed round the row store's macro stack on that grid
(``even_sat[1]`` from 1,009 um to 1,830 um, after a pin swap had made it
dirty), while the 35,466 untouched nets kept their guides exactly. The ECO
now destroys every signal wire before the incremental route starts, and
its setup passes swap no pins. The same run again, at 3 threads::

    eco repaired: setup -1.052 ns (TNS -19.30), hold 0.030 ns, slew violations 110, capacitance violations 0
    eco edits: 598 cells new or resized, 0 removed, wires of 36432 nets destroyed
    eco after:    setup -1.636 ns (TNS -78.67), hold 0.011 ns, slew violations 122, capacitance violations 0

The route took 25,100, 11,403, 10,656, 812, 107, 13, 4, 4 and 0
violations, with 65 nets over the antenna ratio.

====================  ============  ================  ==================
extraction, sign-off  second route  setup in scope    wires destroyed
capacitance                         (a1de6e1)         first (f034c95)
====================  ============  ================  ==================
setup WNS             -1.825 ns     -2.447 ns         -1.636 ns
setup TNS             -176.86 ns    -218.08 ns        -78.67 ns
hold WNS              -0.221 ns     +0.007 ns         +0.011 ns
slew violations       523           156               122
router violations     0             3                 0
antenna nets          0             69                65
====================  ============  ================  ==================

The reroute still costs 0.58 ns of the repair, against 1.64 ns before, and
the result is better than the second route on every figure but the
antennas. It was not finished, given views or put through the partition's
sign-off run within the session, so the second route stays the database
of record; the antenna nets are the ECO's open item.

Sign-off run on the wires-first ECO
-----------------------------------

The ECO of f034c95 (antenna repair off, ``VDEC_ECO_ANTENNAS = 0``), finished
to GDS in its own folder, went through the partition's whole sign-off run
(``signoff run signoff/vdec_idwt.toml -D layout=build/flow/idwt_eco_all2/results
--out build/signoff/idwt_eco2 -j 4``, 51 minutes, commit 22b21a7). Verdict
FAIL: 22 checks pass; failed routing, antenna, drc and record; open slack,
clocks and electrical. Against the run of record on the second route:

=====================  ========================  ========================
sign-off figure        second route (record)     ECO, wires first
=====================  ========================  ========================
setup                  -1.824 ns, 275 endpoints  -1.636 ns, 223 endpoints
output setup           -0.841 ns                 -0.208 ns
recovery               -0.164 ns                 -0.061 ns
hold (worst corner)    -0.166 ns                 +0.021 ns (met)
slew pins, slow        523                       122
capacitance pins       3                         0
port skew              0.762 ns                  0.752 ns
clock slew, typical    403 ps, 104 pins          329 ps, 105 pins
antenna nets           0                         65
routing: Metal2 area   0                         8,167
drc: M2.d, M2.b        0, 0                      27,031, 3
=====================  ========================  ========================

The router had reported no violation, yet sign-off's routing check and the
kit's deck found Metal2 minimum-area errors by the thousand. The cause is
in the ECO script: it extracted the parasitics before writing its
database, and the extraction drops the router's patch wires (sign-off's
own note: "no wire has a patch: extract_parasitics drops them, so write the
database and the DEF before it"). The ECO now writes its database before
the extraction, and the router's database (``5_4_eco_drt.odb``, written
before any extraction) keeps the patches. The three M2.b spacing errors
have not been traced.

ECO on the fixed script, antenna repair on
------------------------------------------

The ECO ran again on the second route with the script of 205bf54 (its
database written before the extraction, diodes the repair cannot
legalize removed, the legalizer free to move neighbours when every wire
is routed again), antenna repair on its global route switched on
(``VDEC_ECO_ANTENNAS=1`` on the command line; the partition's config
keeps it off), at 4 threads beside the top's runs, about 2.5 hours::

    eco repaired: setup -1.052 ns (TNS -19.30), hold 0.030 ns, slew violations 110, capacitance violations 0
    eco edits: 598 cells new or resized, 0 removed, wires of 36432 nets destroyed
    [INFO GRT-0012] Found 1 antenna violations.
    [INFO GRT-0302] Inserted 1 jumpers for 1 nets.
    eco after: setup -1.301 ns (TNS -74.87), hold 0.012 ns, slew violations 133, capacitance violations 0

The route took 28,058, 13,147, 12,526, 989, 274, 158, 52, 22, 13 and then
0 violations. The antenna check on the global route found one net, the
checks after the detailed route 55. Finished to GDS in its own folder and
put through the partition's whole sign-off run
(``-D layout=build/flow/idwt_eco4/results --out build/signoff/idwt_eco4
-j 4``)::

    SIGNOFF FAIL vdec_idwt (not signed off): 24 passed; failed: antenna, record;
      open: slack, clocks, electrical

=====================  ========================  ========================
sign-off figure        second route (record)     ECO, fixed script
=====================  ========================  ========================
setup                  -1.824 ns, 275 endpoints  -1.301 ns, 233 endpoints
output setup           -0.841 ns                 -0.290 ns
recovery               -0.164 ns                 met
hold (worst corner)    -0.166 ns                 +0.016 ns (met)
slew pins, slow        523                       133
capacitance pins       3                         0
port skew              0.762 ns                  0.785 ns
clock slew, typical    403 ps, 104 pins          364 ps, 106 pins
antenna nets           0                         55
routing, DRC, LVS      pass                      pass
=====================  ========================  ========================

Routing and the kit's DRC pass again, so the patch wires were the whole
cause of the Metal2 area errors. The worst setup path is the one of the
second route's analysis (``u_rowstore/pair_q[1]`` to
``u_vlift/stage3_sat``). The antenna nets sit mostly on the output
buffers' inputs on Metal3 (``net1562`` at ``output1564/A``, ratio 430),
nets that the global route's estimate did not count. The result is
better than the second route on every figure but the antennas and port
skew; it is not the database of record, since it fails a check that the
second route passes and the top's views and runs would change with it.
The next step is an antenna repair after its detailed route (the
flow's own repair-and-route loop) in the same session.

Antenna loop after the ECO's route
----------------------------------

The ECO of the fixed script left 55 antenna nets after its detailed route.
The flow's repair-and-route loop ran on its router database
(``5_4_eco_drt.odb``) in a session of its own, at 4 threads beside other
runs, in ``build/flow/idwt_eco4ant``: each round inserts diodes where the
check finds a net over the ratio and routes again in detail. Loaded afresh,
the router works from the guides stored with the database, so the
DRT-0352 stop of the ECO's own session did not recur::

    [INFO ANT-0002] Found 55 net violations.
    [INFO GRT-0015] Inserted 87 diodes.     route: 1417 125 103 15 15 0 violations
    [INFO ANT-0002] Found 3 net violations.
    [INFO GRT-0015] Inserted 11 diodes.     route: 91 12 13 0
    [INFO ANT-0002] Found 2 net violations.
    [INFO GRT-0015] Inserted 2 diodes.      route: 29 11 19 0
    [INFO ANT-0002] Found 1 net violations.
    [INFO GRT-0015] Inserted 1 diodes.      route: 14 5 6 0
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-0793] Placement legal: no diode removed

Four rounds took about 1.5 hours (about 20 minutes each).
The loop is now ``flow/scripts/eco_antennas.tcl``, run after ``eco.tcl``
in the ECO stage; it was run once on a database with no antenna nets (no
round, fillers and database written) and once for one round on the third
round's database (one net; the round routed to 0 violations and left the
net over the ratio, where the trial's fourth round had cleared it, so a
round's outcome depends on the thread count).

The result was finished to GDS in its folder and put through the
partition's whole sign-off run (``-D layout=build/flow/idwt_eco4ant/results
--out build/signoff/idwt_eco4ant -j 4``, about 40 minutes)::

    PASS  antenna      1 of 1 items passed, 284 s
    PASS  lvs          10 of 10 items passed, 817 s
    PASS  routing      6 of 6 items passed, 1985 s
    OPEN  slack        40 of 42 items passed, 1573 s
            fail setup/func/slow_1p08V_125C: -1.2922 ns (at least 0), u_rowstore/pair_q[1]$_DFF_PN0_/Q to u_vlift/stage3_sat$_DFF_PN0_/D; 234 of 13154 endpoints miss
            fail output_setup/func/slow_1p08V_125C: -0.29711 ns (at least 0), u_vlift/u_write_low/read_ptr[0]$_DFFE_PN0P_/Q to vl_wl_wdata[17]; 16 of 441 endpoints miss
    OPEN  electrical   16 of 19 items passed, 1573 s
            fail slew/func/slow_1p08V_125C: 142 pins over; worst wire7383/A 1.997 ns (at most 1.2)
            fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[2], scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    OPEN  clocks       7 of 10 items passed, 2208 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.78541 ns (at most 0.5)
            fail slew/func/typ_1p20V_25C: 363.86 ps (at most 150), u_vlift/u_write_store/g_entry[0].value[49]$_DFF_PN0_/CLK; 105 of 6253 pins over
    SIGNOFF FAIL vdec_idwt (not signed off): 25 passed; failed: record; open: slack, clocks, electrical

Every check that the second route passes passes here, the kit's DRC
included, and hold is met (0.017 ns). The one failure is the record,
whose row held the second route's figures; it is renewed by a whole run
with ``--record`` on this layout. The port-buffer failure stood on the
second route as well (six ports) and had been left out of the pending
rows: the scan stitch after placement joins the ports straight to the
chains' first and last flops.

This layout is the partition's database of record from here on, and the
flow's final stage runs from the ECO and its antenna loop (commit
7fe443d). The top's runs so far used the second route's views; views of
this layout have not been written yet.

The record row was renewed by a whole run with ``--record`` on the same
layout (``--out build/signoff/idwt_rec -j 4``), which ended
``SIGNOFF OPEN vdec_idwt (not signed off): 25 passed; open: slack, clocks,
electrical``: setup -1.292 ns, hold 0.017 ns, 39.95 mW, 717,016 um2 of
cells, 2.759 m of wire (``runs/signoff.csv``).

The worst setup path of that run (``build/signoff/idwt_rec/timing``,
slow corner) loses 1.9 ns in two two-input NANDs on long nets, which are
also over the slew limit::

     1  265.0606    1.2924    1.0784    5.7738 v u_vlift/_2226_/Y (sg13g2_nand2_2)
     1  236.3547    1.1607    0.8230   11.4298 v u_vlift/g_even[1].u_even/_444_/Y (sg13g2_nand2_2)

The first is the row store's read data entering the vertical lift, about
a millimetre of wire. The ECO repairs on the extraction made before its
reroute, so nets whose wires the reroute made longer are not seen again;
a second repair on the ECO's own extraction, or a register on the row
store's read data at the lift (an RTL change, which the freeze admits on
this report), are the next steps. Neither was run.

Second ECO on the partition of record
-------------------------------------

The ECO stage run a second time, on the partition of record (the rebuild
of ``make signoff``, its ``5_route.odb`` after the first ECO and the
antenna loop, ``VDEC_ECO_IN``), in ``build/flow/idwt_eco6`` at 4 threads
(commit 194fa76, the same partition flow as 6af7ba4), to see whether a
repair on the first ECO's own extraction closes what its route gave
back::

    eco before:   setup -0.891 ns (TNS -28.15), hold -0.042 ns, slew violations 78, capacitance violations 0
    eco repaired: setup -0.529 ns (TNS -7.11), hold 0.030 ns, slew violations 35, capacitance violations 0
    eco edits: 221 cells new or resized, 0 removed, wires of 36636 nets destroyed
    route: 28459 13606 13022 470 26 11 11 0 violations
    eco after:    setup -1.930 ns (TNS -55.52), hold 0.023 ns, slew violations 93, capacitance violations 0

The flow's extraction of the partition of record read -0.891 ns, the same
as sign-off's figure on it, so the two extractions now agree. The second
repair took setup to -0.529 ns, and the route of every signal wire again
took it to -1.930 ns, more than twice the miss it began with. A second
pass of this ECO is therefore no way to close the partition's setup:
every pass routes all wires again, and the long nets of the vertical lift
land where the router puts them. The antenna loop after it was stopped and
the result is not adopted. What would hold the repair is a route of the
changed nets only among the kept wires (which failed at the top, top ECO
run record) or a shorter path in the lift itself.

Shift-mode constraints of the AXI4-Lite ports, and B's top route
================================================================

What was run
------------

On the work folders of ``2026-12-24_post_route_and_b`` (A's top of record
after its post-route stage, A's partition of record, B's partition of
record), with the flow of 16d3b58 and this record's commits:

* ``signoff run signoff/vdec_top.toml --only timing --out
  build/signoff/top_shift`` (6 jobs) on A's top of record, with the new
  ``sdc/vdec_top.shift.sdc``.
* ``make flat-timing`` on A's layouts of record (the whole sign-off run's
  netlist and parasitics of both levels), with the same constraints.
* ``make top-b`` twice from A's final top, side by side at 7 threads each,
  in two work folders: once with the route of the changed nets alone
  (``B_NEIGHBOURS=0``), once with every wire routed again along the
  incremental global route's guides (``B_REROUTE_vdec_top=guides``).

Output hold in shift mode
-------------------------

The whole sign-off run of A's top (``2026-12-24_post_route_and_b``) failed
output hold in shift mode on 27 of 151 outputs, worst ``s_axil_bvalid`` at
-0.719 ns. Its report (``timing/shift/slow_1p08V_125C/hold.rpt``) shows
why::

  u_regs/s_axil_bvalid$_DFFE_PN0P_/CLK   2.3327   (axil_clk, launch)
  s_axil_bvalid (out)                    2.9453   data arrival time
  clock clk ... bist_bm_q[36]/CLK        3.6247   (clk's mean arrival)
  clock uncertainty                      0.0400
                                        -0.7194   slack (VIOLATED)

The shift constraints gave every port the mean arrival of ``clk`` as its
reference, so the AXI4-Lite outputs, launched from ``axil_clk``'s shorter
tree, were held against a clock edge 1.3 ns later than their own. At the
chip these ports are timed at ``axil_clk`` in every mode, and the
functional constraints already do so. The shift constraints now give the
``s_axil_*`` ports and ``axil_rst_n`` the mean arrival of ``axil_clk``,
with the same 10 ns and 0 ns, and every other port ``clk``'s as before.

Sign-off's timing group on the same top, with the new constraints::

  PASS  parasitics   3 of 3 items passed
  OPEN  electrical   7 of 19 items passed
  OPEN  slack        35 of 42 items passed     (was 32 of 42)
  PASS  corners      12 of 12 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  OPEN  clocks       15 of 16 items passed
  PASS  sdc          23 of 23 items passed
  figures: ... setup_slack_ns=-1.6723 hold_slack_ns=-0.0642 ...

No output hold item fails; the worst hold is the functional one at the
fast corner (-0.064 ns, ``bist_q`` into a bank macro's ``A_BM[19]``),
which shift mode shares. Flat timing over both levels of A::

  flat func slow   -1.672  -15.601  87   -0.190  -0.221   5  FAIL
  flat func fast    1.764    0.000   0   -0.113  -0.673  22  FAIL
  flat shift slow  16.195    0.000   0   -0.190  -0.221   5  FAIL
  flat shift fast  18.237    0.000   0   -0.113  -0.681  23  FAIL

where the shift rows had -0.574 ns (32 endpoints) and -0.283 ns (49)
before.

Then the whole run, ``signoff run signoff/vdec_top.toml --out
build/signoff/top --record -j 6``, on the same top with c48b93a's
sign-off files::

  OPEN  antenna      0 of 1 items passed, 484 s
  OPEN  electrical   7 of 19 items passed, 896 s
  OPEN  slack        35 of 42 items passed, 1032 s
  OPEN  clocks       15 of 16 items passed, 1955 s
  PASS  macros       19 of 19 items passed, 2200 s
  PASS  lvs          13 of 13 items passed, 3142 s
  PASS  drc          3 of 3 items passed, 6411 s
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF OPEN vdec_top (not signed off): 25 passed; open: antenna, slack,
    clocks, electrical, levels; not applicable: frozen, rebuilt, faults, record

The record row's hold figure goes from -0.719413 to -0.0642 ns; every
other figure is as before. The earlier run's one failure, the stale
pending row of the macros check, is gone, so the verdict is OPEN.

B's top: the route after the ECO
--------------------------------

Both runs made the same ECO on A's final top with the B partition's LEF
put in (the ECO's log, ``logs/5_4_eco.log`` of each work folder)::

  eco before:   setup -1.672 ns (TNS -15.31), hold -0.084 ns, slew violations 1734, capacitance violations 10
  eco sized:    setup -0.546 ns (TNS -12.10), hold -0.084 ns, slew violations 415, capacitance violations 5
  eco repaired: setup -0.227 ns (TNS -3.36), hold 0.030 ns, slew violations 415, capacitance violations 5
  [INFO FLW-0771] Cells joined to their fence before legalization: 128
  max displacement          621.6 u
  eco edits: 1150 cells new or resized, 0 removed

The hold figure is at B's 60 ps of uncertainty and the slew count against
B's 0.8 ns limit with its 5% margin. One new cell was legalized 621.6 um
from where the repair put it; which one, and what it costs, has not been
read.

Route of the changed nets alone (``B_NEIGHBOURS=0``, 6,843 nets: the
changed ones and those of the off-grid pins). The router's count after
each pass::

  first route  40919 4469 3648 1642 1430 1295 1237 1205 1194 1182 1162
  round 1      16375 2544 2184 1222 1186 1182 1182 1178 1178 1176 1172
  round 2      16470 2545 (stopped)

After the first route 935 of the 1,162 violations were shorts and 227
spacing errors, nearly all on Metal2, between a new route and a kept wire
(``reports/5_eco_drc.rpt``: for example ``u_pbuf/_03190_`` against
``u_pbuf/g_pair[2].u_pair/_0065_`` at (1708.22, 1203.99)). Each round
destroys the wires of the kept nets that the report names (963, then 970)
and routes them again along their saved guides; both rounds began near
16,400 and the first came back to 1,172. The kept wires round the new
cells leave the router no room, as on the partition of d65491e, so the run
was stopped in its second round.

Every wire routed again along the incremental global route's guides
(80,621 nets)::

  57914 31357 28112 2539 800 533 457 455 450 401 262

with passes of 37, 30 and 28 minutes first and 7 to 9 minutes later on;
the course is that of A's own route (47,702 to 42 in eleven passes). After
the route: setup -0.277 ns (TNS -3.74), hold -0.022 ns, 308 slew
violations, no capacitance violation, and 169 nets over the antenna ratio
(the ECO's log). So B's top now routes every wire along the guides, as
B's partition does (``B_REROUTE`` for both levels).

The recipe then went on to continue the route. It was stopped at the
start of that continuation, and the B recipe now leaves a mark after each
step: the ECO with its route (``eco_route.done``), then the continuation
in chunks of passes, each written to ``5_4_eco_continue_N.odb`` with its
own mark, until one ends clean or the chunks run out. The mark
``eco_route.done`` was set by hand on the database the stopped recipe had
written, which the new recipe's ECO step writes with the same call, and
``make top-b`` resumed from there.

Its first chunk, of five passes, read 265, 265 and 265 violations and was
stopped. The router starts its schedule of passes afresh in each session,
and A's own continuation (``logs/5_2_route_continue_20.log`` of A's top)
went 42, 42, 42, 40, 40, 1, 1, 0: it cleared in its sixth to eighth
passes, which a chunk of five never reaches. Chunks are now ten passes,
two of them. The 262 violations after the ECO's route lie in two places
(``reports/5_eco_drc.rpt``): 208 in the 100 um square at the partition's
north-west corner (x 1,900 to 2,000 um, y 1,400 to 1,500 um), where A's
route had also left its last shorts, and 51 at x 1,600 to 1,700 um,
y 700 to 800 um. The ECO put 6 new cells and resized 2 in the first square
(the cells of A's final top and of the ECO's database compared there).

The first chunk of ten continuation passes (``logs/5_4_eco_continue_1.log``)::

  265 265 265 265 264 263 240 240 240 228 228

It wrote ``5_4_eco_continue_1.odb`` and its mark; the second chunk was
running when this record was written and is not part of it. The corner
square at the partition's north-west corner is where the route stalls:
A's own route cleared its last 40 violations in its continuation, while
B's, with every wire of the top routed afresh along the same guides, is
left with over 200 there. What the corner needs (the cells that stand
against the partition's edge at its pins, or a wider keep-out at that
corner) has not been worked out.

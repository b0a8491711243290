The rebuilt top with the block diodes: post-route, final, the partition's north-west corner, and sign-off
=========================================================================================================

Continues ``2026-12-26_block_diodes``: the top rebuilt with the block
diodes had been routed from the mended global route through its antenna
loop and clearing session (156 router violations, all at the partition's
north-west corner). Everything here ran at 6 threads for the flow, 7 for
the stricter antenna check and 8 jobs for the sign-off command.

What was run
------------

1. ``make top-final FLOW_CORES=6 TOP_CONTINUE_ROUNDS=10 CLEAR_PASSES=5``
   on the routed database: the hold-cell move, the partition's LEF, the
   router's session, the final stage and GDS. Its first try stopped in
   the hold-cell move (below); it ran again after 920a7d2.
2. ``make antenna-strict`` (7 threads) and ``signoff run
   signoff/vdec_top.toml`` (8 jobs) on that GDS.
3. Two ECOs on the post-route database (``flow/scripts/corner_reroute.tcl``),
   first in a scratch folder, then the second as the post-route stage's
   last steps (``make top-final`` with ``TOP_CORNER = 1``), ``make
   antenna-strict`` and ``signoff run signoff/vdec_top.toml`` on that GDS.
4. The steps turned off again (``TOP_CORNER ?= 0``), the post-route
   database put back and ``make top-final`` run again, which wrote the
   final stage's files from the same database; ``make antenna-strict`` and
   ``signoff run signoff/vdec_top.toml --record`` on them.
5. ``make area-picture-vdec_top AREA_BOX="1930 1430 2030 1530"``
   (``flow/scripts/report_area.tcl``) for the corner's picture, and
   ``scripts/antenna_strict/trace_cells.tcl`` on the final database for the
   cells behind the stricter check's listing.

The checkout was new, so every committed file was dated after the work
folder's results and ORFS would have built the top again from synthesis;
the first call had rewritten ``1_1_yosys_canonicalize.rtlil``,
``1_2_yosys.v``, ``1_2_yosys.sdc`` and ``1_synth.sdc`` from the same RTL
snapshot when it was stopped. The committed files were dated back to
before the results and those four files to before ``1_synth.odb``, after
which ``make -n -d`` found nothing to remake up to the route. The sign-off
command's ``synth`` check file (``1_2_yosys.v``) is therefore the one
written again from the snapshot, not the one that ``1_synth.odb`` came
from; the equivalence check passed on it.

The hold-cell move made every block diode again
-----------------------------------------------

The hold-cell move (``flow/scripts/hold_fb_move.tcl``) sources the global
route's hook (``PRE_GLOBAL_ROUTE_TCL``) for the fences' legalizer, and the
hook now makes the block diodes. On the routed top it made them all again
beside the routed ones::

  [INFO FLW-0861] Block diodes made: 3621 beside block inputs, 887 beside cells that vdec_idwt drive; 29 clock pins left out, 0 pins whose net has a diode
  [ERROR DPL-0017] cannot place instance ANTENNA_BLOCK_8421.
  [WARNING DPL-0005] Overlap check failed (1179).
  ...
  [ERROR DRT-0206] checkConnectivity error.
  Error: hold_fb_move.tcl, 110 DRT-0206

The step now makes none where an ``ANTENNA_BLOCK`` cell is in the
database (920a7d2; the ECO and the unchain step source the same hook). On
the second try::

  [INFO FLW-0867] Block diodes are in the database already (ANTENNA_BLOCK_2841): none made
  [INFO FLW-0881] Hold cells: 116; cells and their input diodes moved to the pins: 86
  [INFO FLW-0883] Moved hold cells after legalization: at most 415.2 um from their pins

and the move's ten router passes went 1,071, 220, 203, 174, then 156 to the
end; the router's session after the partition's LEF kept 156 through its
five passes.

The GDS before the corner was cleared
-------------------------------------

The stricter antenna check on ``6_final.gds`` (26 minutes)::

  antenna-strict: 77 items over their rule, 82 from the limit to 220 that stand

The 77 items are 15 gate fingers of seven standard cells, ratios 235 to
366; none is inside the partition or an SRAM. ``trace_cells.tcl`` names
them and their nets (``check_antennas`` on each input net), run as::

  TRACE_ODB=build/flow/vdec_top/results/6_final.odb \
  TRACE_CELLS="sg13g2_buf_4 1675.92 1099.59;sg13g2_sdfrbpq_1 863.28 1893.39;sg13g2_buf_2 1671.12 339.98;sg13g2_a21o_1 3044.40 1802.67;sg13g2_dlygate4sd3_1 867.12 332.42;sg13g2_inv_1 793.68 831.38;sg13g2_sdfrbpq_1 923.28 1817.79" \
  openroad -exit scripts/antenna_strict/trace_cells.tcl

The input pins whose nets ``check_antennas`` passes are left out of the
listing below.

::

  cell                                                  pin  net                                  driver                        check_antennas
  u_pbuf/g_write_queue[4].u_queue/place38377 (buf_4)    A    vl_wh_wdata[18] (1 diode)            partition output              no violation
  u_pbuf/g_pair[0].u_pair/bist_bm_q[20] (sdfrbpq_1)     D    net39725                             place39731                    violation
  u_pbuf/g_pair[3].u_pair/place37042 (buf_2)            A    u_pbuf/g_pair[3].u_pair/net43452     hold buffer hold43458         violation
  u_fmt/_4287_ (a21o_1)                                 A2   row_done_region                      u_fmt/row_done_region flop    violation
  vdec_hold_fb_69 (dlygate4sd3_1)                       A    u_sram_a/mem_bm[16] of g_pair[3]     u_sram_a/_388_                violation
  u_pbuf/_08349_ (inv_1)                                A    u_pbuf/net36868                      u_pbuf/place36874             violation
  u_pbuf/g_pair[0].u_pair/u_sram_b/wdata_q[20]          D    net27339                             place27345                    violation

Six of the seven are on nets that ``check_antennas`` lists (11 after the
router's session; the post-route stage has no antenna repair). The
seventh is a sink of a partition output: its net has its block diode, the
check that OpenROAD makes sees no fault, and the stricter deck fails its
gate at 366 on Metal3, so a diode beside the sink does not protect the
gate when the router joins the two only above Metal3. That is a weakness
of the block diodes, listed as open.

``signoff run signoff/vdec_top.toml`` on that GDS::

  SIGNOFF FAIL vdec_top (not signed off): 22 passed; failed: routing, drc, lvs, record; open: antenna, slack, clocks, electrical, levels

  fail shorts: 100 shorts: net41778 to net42673 on Metal2 at 1972.800 1485.120 um, ...
  fail rule/M4.b: 4 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 μm.' at (1980.16, 1482.83) in vdec_top, ...
  fail setup/func/slow_1p08V_125C: -0.59392 ns (at least 0), u_unpack/u_data/pkt_index[5]$_DFFE_PN0P_/Q to u_unpack/u_data/seq_word[9]$_DFFE_PN0P_/D; 52 of 18411 endpoints miss, by 6.865 ns in all
  fail hold/func/fast_1p32V_m40C: -0.026249 ns (at least 0), ...; 2 of 18411 endpoints miss, by 0.03603 ns in all
  fail nets: 11 nets break an antenna rule: row_done_region on Metal2 at u_fmt/_4287_/A2 (ratio 291.26, at most 200.00), ...
  fail slew/func/slow_1p08V_125C: 152 pins over; worst u_pbuf/fm_rd_rdata[56]$_DFFE_PN0P_/D 1.887 ns (at most 1.2), ...
  fail slew/func/typ_1p20V_25C: 1060.4 ps (at most 150), u_pbuf/g_pair[2].u_pair/bist_bm_q[35]$_DFF_PN0_/CLK; 11 of 8205 pins over
  fail setup_slack_ns: -0.59392, recorded as -1.6723 (within 0.167)

``make antenna-strict-bad`` on the same GDS (6 threads) takes out its
5,029 ``sg13g2_antennanp`` cells, the block diodes among them, and must
fail::

  antenna-strict: 4265 items over their rule, 730 from the limit to 220 that stand
  antenna-strict-bad: the check failed the GDS without its diodes on metal ratios, as it should

Of the 4,265 items, 162 are gates inside the partition (up to 1,203) and
144 inside an SRAM, where the GDS as built has none.

The routing, DRC and LVS faults are all at the partition's north-west
corner. With the pending rows of this top written (routing, DRC and LVS
among them) the same layout, from the final stage run again on the same
post-route database, was judged again with ``--record``: the same items
and figures, the stricter check's listing the same line for line, and::

  SIGNOFF OPEN vdec_top (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults, record

which renewed the top's row of ``runs/signoff.csv`` (setup -0.593918 ns,
hold -0.026254 ns, cell area 1.26439e+06 um2, power 178.6 mW, wire length
7.77625e+06 um). The record check fails because the figures differ from the top
of record's (setup -0.594 ns against -1.672 ns, cell area, power, wire
length); LVS's two shorts name the pins of the shorted nets, which run to
the corner.

The partition's north-west corner
---------------------------------

.. image:: ../doc/vdec_top_corner_block_diodes.png
   :width: 480

The final database before the corner was cleared, 1930 to 2030 um by 1430
to 1530 um, with the router's 156 violations (white crosses); the
partition is the pink block. The nets from the strip west of the
partition to the cells north of it run north in the empty halo along the
partition's west edge and east in the halo along its north edge, and all
of them turn at the corner. The global route's congestion report puts
wires into gcells that the partition's corner fills, with no capacity::

  violation type: Horizontal congestion
        srcs: net:... (9 nets)
        comment: capacity:0 usage:9 overflow:9
        bbox = (1972.8000, 1476.0000) - (1980.0000, 1483.2000) on Layer -

and of the 181 overflow units that the report of the global-route stage
lists (138 gcells), 83 lie in the box 1940 1420 2010 1520 round the
corner; the nets with the most of them (``net44986``, ``u_pbuf/g_read_queue[3]
.u_queue/net38413``, ``net44505``) each join a cell in the strip to one
north of the partition, through a repeater.

First ECO, the nets routed again (not kept)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every net with a violation in the box 1950 1415 2000 1505 or a guide
through it (313 nets, 36 named in the report) lost its wires and was
routed again by an incremental global route and the router::

  [INFO FLW-0891] Hot spot 1950 1415 2000 1505: 156 violations naming 36 nets; 313 nets with them and the guides through it
  router passes: 2,727, 548, 450, 271, 263, 263

and it was stopped there: the new guides bent at the same corner, since
the cells beside it still took its tracks with their own pins' wires.

Second ECO, the corner's cells moved out (not kept)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The same, with the standard cells of the box 1940 1455 1995 1520 moved
out of it first (a placement blockage over the box, every other cell
locked, the legalizer, the blockage taken away); the 115 cells moved 21 um
at the median and 98 um at most::

  [INFO FLW-0894] Cells moved out of 1940 1455 1995 1520: 115, 0 still in it; 362 nets to route again
  router passes: 6,490, 789, 535, 89, 13, 13, 3, 2, 2, 2, 2
  [INFO ANT-0002] Found 17 net violations.

It ran first in a scratch folder and then, with the same result pass for
pass, as a step of ``make top-post-route`` (``TOP_CORNER = 1``). The two
left were one TopMetal1 spacing fault between ``net40885`` and the VDD
strap at x 1972.74 um, y 1445 um; a second step that routes again only
the nets that the report names (``VDEC_CORNER_GUIDES = 0``) cleared them::

  [INFO FLW-0891] Hot spot 0 0 3300 2200: 2 violations naming 1 nets; 1 nets with them and the guides through it
  router passes: 29, 2, 2, 2, 0

Sign-off on the GDS after the first step (before the second)::

  FAIL  routing      5 of 6 items passed
        fail rules/Metal_Spacing/TopMetal1: 2 in .../routing/violations.txt: VDD and net40885 at 1972.790 1446.000 um, ...
  PASS  lvs          13 of 13 items passed
  fail rule/TM1.b: 1 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.' at (1972.79, 1446.03) in vdec_top
  fail setup/func/slow_1p08V_125C: -9.9104 ns (at least 0), u_pbuf/g_write_queue[3].u_queue/read_q$_DFF_PN0_/Q to u_pbuf/g_pair[0].u_pair/u_sram_a/lanes_q[3]$_DFF_PN0_/D; 610 of 18411 endpoints miss, by 466.9 ns in all
  fail recovery/func/slow_1p08V_125C: -6.4526 ns (at least 0), u_core_rstsync/released$_DFF_PN0_/Q to u_pbuf/vl_lo_rdata[56]$_DFFE_PN0P_/RESET_B; 28 of 8188 endpoints miss
  fail slew/func/slow_1p08V_125C: 314 pins over; worst u_pbuf/place32656/A 14.14 ns (at most 1.2), ...
  fail capacitance/func/slow_1p08V_125C: 18 pins over; worst u_pbuf/g_write_queue[3].u_queue/place31894/X 1013 fF (at most 300), ...

The routed lengths of the nets behind those pins, read from the databases
before and after the step::

  u_pbuf/g_write_queue[3].u_queue/net31888 (place31894/X)   176.6 um -> 5,088.3 um
  net34093 (place34099/X)                                   202.5 um -> 4,240.3 um
  u_pbuf/head_wmask[15] (into u_pbuf/place32656/A)          178.6 um -> 4,785.9 um

The incremental global route found no room round the corner for these
nets and sent them on detours of 4 to 5 mm; the router's count fell
because the nets left the corner, not because the corner gained room. The
stricter antenna check on that GDS found 135 items over their rule (29
gate fingers of 12 standard cells, ratios up to 377; none in the partition
or an SRAM), more than before the step, since the 362 nets were routed
again with no antenna repair after them.

(The log lines above are those of d7b0b2b's script; the cell move is now
the procedure of ``flow/scripts/corner_clear.tcl``, which the probes
below share.)

Both steps are therefore off in the flow (``TOP_CORNER ?= 0``) and the
final stage ran again on the post-route database, which gives the final
layout judged above. Three different attempts at the corner have now
missed: twenty more router passes on the first route (192), the mended
global route with its route and clearing session (156), and these ECOs
(263 without moving cells; clean but with 4 to 5 mm detours when the
cells moved). What limits it: the nets from the strip to the cells north
of the partition must all pass the corner, and with the cells beside it
placed as they are there are not enough tracks there for them. The next
attempt belongs at placement, judged at global route by the corner's overflow (below).

The corner at global route, on the placement
---------------------------------------------

Three global-route probes of the rebuilt top's placement without its tree
(``make top-grt-probe FLOW_CORES=3 PROBE_BOX="1940 1420 2010 1520"``, each
with the block diodes that the hook makes unless it is turned off),
reading the overflow that the last congestion report lists inside the box
round the corner::

  PROBE_TAG=base                                              [INFO FLW-0901] Probe_base: 31 congested gcells, overflow 50 in the report, 33 of it in 1940 1420 2010 1520
  PROBE_TAG=clear PROBE_CLEAR="1940 1455 1995 1520"           [INFO FLW-0901] Probe_clear: 33 congested gcells, overflow 57 in the report, 44 of it in 1940 1420 2010 1520
  PROBE_TAG=nodiodes VDEC_BLOCK_DIODES=0                      [INFO FLW-0901] Probe_nodiodes: 28 congested gcells, overflow 49 in the report, 36 of it in 1940 1420 2010 1520

The corner holds two thirds of the placement's overflow before the tree
is built, with or without the block diodes, so the diodes did not make
it; and moving the corner's 106 cells out of the box (as the ECO did)
makes it worse, so the nets that pass the corner, not the cells beside
it, fill its tracks. A placement fix therefore has to change which nets
pass the corner, not only empty it; it has not been tried.

Which nets pass it (``openroad -python -exit flow/scripts/corner_nets.py``
on ``3_place.odb``: nets with a pin on each side within 600 um of the
corner, and their pins' hierarchy)::

  corner_nets: 149 nets pass the corner at (1974.72, 1481.76)
    north u_pbuf/g_write_queue         197 pins
    north u_pbuf/g_read_queue          163 pins
    west  u_pbuf                       157 pins
    north u_pbuf                       113 pins
    west  u_pbuf/g_pair                113 pins
    north u_unpack                     108 pins
    north u_pbuf/g_arb                 72 pins
    west  u_pbuf/g_write_queue         57 pins

The buffer's queues and arbiters, which the floorplan puts in the strip
beside the partition's client pins, were placed north of the partition,
with the bank pairs and the buffer's muxes west of it.

A trial kept them in the strip: an inclusive region over the strip with
every cell of the write and read queues and arbiters in its group, made
before global placement (``flow/vdec_top/queue_fence.tcl``,
``VDEC_QUEUE_FENCE=1``, in a work folder of its own from the same
floorplan, 6 threads)::

  [INFO FLW-0742] Queue fence: 5318 cells in (1664.74 30.24) to (1974.72 1481.76) um
  [INFO DPL-0034] Detailed placement failed on the following 54 instances:
  [ERROR DPL-0036] Detailed placement failed.

The legalizer could not place 54 buffers that the resizer had added to
the queues' nets, so the global-route probe could not run (no access
point for those buffers). On the global placement, ``corner_nets.py``
counted 192 nets past the corner instead of 149: the queues' nets to the
bank pairs and the formatter north of the partition took the place of
those to the banks west of it::

  corner_nets: 192 nets pass the corner at (1974.72, 1481.76)
    north u_pbuf/g_pair                275 pins
    west  u_pbuf/g_write_queue         232 pins
    north u_fmt                        208 pins

The fence is therefore off. Whatever sits north of the partition and
talks to the column or the strip passes the corner. Moving cells does not
add tracks (the probe with the corner's cells moved out was worse), so
the next change to judge must lower the demand at the corner or add
tracks there: fewer of the north region's nets to the column and the
strip, or TopMetal2 for signals (the flow routes up to TopMetal1), judged
at global route. A probe with TopMetal2 open to signals (``make
top-grt-probe PROBE_TAG=tm2 MAX_ROUTING_LAYER=TopMetal2``, 6 threads)::

  [INFO FLW-0901] Probe_tm2: 17 congested gcells, overflow 27 in the report, 24 of it in 1940 1420 2010 1520

halves the placement's overflow but leaves most of it at the corner. It
was not taken further; whether the partition's layout and the power grid
leave TopMetal2 free for signals was not checked.

Own checks on the rebuilt top
-----------------------------

On the final databases and on the netlist and extraction of the last
sign-off run (``make flat-timing FLAT_JOBS=4``, ``hold-area``,
``outline``, ``scan-shift``, ``reset-x``, ``floorplan-top`` and the
spoilt runs of the last five)::

  FAIL flat func slow: setup: 69 failing endpoints, worst -0.594 ns, total -10.111 ns
  FAIL flat func slow: hold: 4 failing endpoints, worst -0.190 ns, total -0.202 ns
  FAIL flat func fast: hold: 4 failing endpoints, worst -0.076 ns, total -0.113 ns
  FAIL flat shift slow: hold: 4 failing endpoints, worst -0.190 ns, total -0.202 ns
  FAIL flat shift fast: hold: 4 failing endpoints, worst -0.076 ns, total -0.113 ns
  ok   vdec_top: hold repair 2505 cells, 40982 um2, 3.24% of the standard-cell area (limit 10%)
  ok   vdec_idwt: hold repair 1405 cells, 22943 um2, 3.01% of the standard-cell area (limit 10%)
  outline vdec_top 6_final: core 3158.40 x 2105.46 um, aspect 1.500, flat utilization 53.6%, passed
  SCAN PASS idwt: 4 of 4 chains shift their pattern
  SCAN PASS top: 16 of 16 chains shift their pattern
  RESET-X PASS: 12 control outputs known in reset from clk cycle 2 and after release from cycle 20 to 47
  floorplan check: passed
  floorplan-top-bad: the check failed on bist_en off its edge, as it should

and the spoilt hold-area, outline, scan and reset runs failed as they
should. The worst flat setup path is the top's own (the unpacker's packet
index), the worst hold the partition's scan input; the spoilt flat-timing
runs were not run again.

``make handoff STEPPING=A FLOW_CORES=6`` then wrote A's views from the
rebuilt top::

  handoff: stepping A of vdec_top in /work/main/build/handoff/A, 12 files and MANIFEST.sha256
  handoff-bad: the script failed on the missing netlist and wrote nothing, as it should

Not run
-------

The B stepping on the new databases, and the spoilt flat-timing runs on
the rebuilt top.

The top's post-route stage, and B's ECO on the partition of record
==================================================================

What was run
------------

On the work folders of ``2026-12-24_layouts_after_mends`` (partition of
record of 7199a96's sources, top of record of 9f6d2e2's), with the flow of
this record's commits:

* Top (A): ``make top-final`` at 6 threads, which now runs
  ``top-post-route`` between the route and the final stage. The hold-cell
  move (``flow/scripts/hold_fb_move.tcl``) had run in the earlier session
  on the same database and its output was taken as it stood; the
  partition's LEF swap, the router session and the final stage ran here.
  Then ``signoff run signoff/vdec_top.toml --record`` (6 jobs) and the
  project's own checks.
* Partition (B): ``make idwt-b`` at 8 threads from A's final partition
  (ECO, route of every wire, antenna loop, final stage, views), then
  ``signoff run signoff/vdec_idwt_b.toml --record`` (4 jobs), twice (below).
* Top (B): ``make top-b`` at 5 threads from the new top's final database.

The partition's LEF in the top
------------------------------

The top was placed and routed on the views of the 120 um partition's
global route, and its database kept that partition's LEF. The laid-out
partition's LEF has the same pins and outline, and its obstructions on
Metal1 to Metal5 begin at y = 9.095 um where the early one's begin at
9.14 um (``results/vdec_idwt.lef`` of both folders)::

  early views   RECT  0 9.14 1203.84 1451.52 ;   (Metal1 ... Metal5)
  laid out      RECT  0 9.095 1203.84 1451.52 ;

Sign-off's macros check failed the top on that difference.

First form (not kept): the top written as DEF without the fillers and read
back on the flow's LEFs, then the antenna loop and the clearing session.
The master then carried the new obstructions, but:

* the antenna loop's three rounds (own diodes: 9, 2 and 2) took the move's
  9 antenna nets to 1, and their routes ended at 8, 18 and 32 violations
  (first passes 237, 55, 77); the clearing session stood at 14 Metal2
  shorts through 13 passes, all beside the bank macros' pins where the
  moved hold cells stand (for example ``vdec_hold_fb_net_178`` against
  ``u_pbuf/g_pair[3].u_pair/net28248`` at (1,702.5, 765.1) um);
* the DEF read back had no hierarchy: the final report's SPEF reader named
  1,001 lines whose instance it could not find (``u_pbuf/hold44728:A``);
* nor the global connection rules: sign-off's grid check (run stopped after
  its first checks) found 361,150 supply pins on no net, the fillers and
  diodes placed after the read.

That run's partial sign-off read setup -0.644 ns (71 endpoints), hold
-0.064 ns fast, 152 slew pins and 7 capacitance pins; it was stopped and
the database was not kept.

Second form (kept, ``flow/scripts/partition_lef.py``): the partition's LEF
is read as a library of its own, the partition's instance is swapped to
its master (901 of 901 pins stay connected) and the old library is
destroyed, twice so that the library keeps its name; the fillers go. The
database keeps its hierarchy, global connections and wires::

  partition_lef: vdec_idwt obstruction Metal1 0 9095 1203840 1451520   (and Metal2 ... Metal5)
  partition_lef: 180566 fillers taken out

A new router session on it (``route_continue.tcl``, fillers back) found
nothing to repair: 0 violations, 9 antenna nets (the move's), 180,566
fillers placed. No antenna loop follows it in the flow now.

Top (A) sign-off
----------------

``signoff run signoff/vdec_top.toml --record`` (6 jobs) on the final
database of the stage above::

  PASS  lock, design, size, placement, structure, grid, equiv, crossings,
        bench, parasitics, corners, exceptions, constrained, sdc, coverage,
        routing, gatesim, power, ir, rtl, lvs, mutants
  OPEN  slack        setup -1.6723 ns slow on 73 of 18,411 endpoints
                     (u_pbuf/g_pair[2].u_pair/u_sram_a/wdata_q[38] to its macro's A_DIN[38]);
                     hold -0.0642 ns fast on 21, -0.0458 typical on 4, -0.0188 slow on 1;
                     output hold in shift mode -0.71941 ns slow (s_axil_bvalid), 27 of 151
  OPEN  electrical   159 slew pins slow, 49 typical, 14 fast (A_DIN[38] 4.338 ns against 0.595);
                     10 capacitance pins slow (wdata_q[42] Q 629 fF, vdec_hold_fb_179/X 494.4 fF)
  OPEN  clocks       port skew 0.58462 ns on 1 of 391 (g_pair[0] u_sram_b rdata[34])
  OPEN  antenna      9 nets (wdata_q[44] on Metal5 at vdec_hold_fb_207/A, ratio 302.89)
  FAIL  macros       19 of 20: the only failure is the pending row vdec_top:macros,
                     under which nothing fails any more (row removed)
  PASS  drc          3 of 3 (the kit's macros and the partition are black boxes
                     here; the partition passed in its own run), 6,360 s
  OPEN  levels       the partition's own run is OPEN

  SIGNOFF FAIL vdec_top (not signed off): 24 passed; failed: macros;
    open: antenna, slack, clocks, electrical, levels

With the row removed, ``signoff run signoff/vdec_top.toml --only macros
--out build/signoff/top_macros`` on the same database::

  PASS  macros       19 of 19 items passed, 160 s

The power check gives 173.96 mW for the top level, with the partition
counted through its Liberty view.

The worst path (``doc/vdec_top_worst_path_post_route.png``, the final
stage's picture) starts at a bank data register on the macro's east side;
its wires, and those of the hold delay cell it feeds, run round the macro
to the data pin on its bottom edge::

  wdata_q[38] Q   fanout 3   299 fF   slew 1.888   delay 1.534
  vdec_hold_fb_179 X         494 fF   slew 3.117   delay 3.312
  A_DIN[38]                           slew 4.338   library setup 3.193

The move left its farthest cell 376 um from its pin after legalization, so
the setup miss is smaller (-3.407 ns before) but not gone. A repair of
those nets needs the ECO's route at the top, which no form has ended
within a session yet (B's below).

Own checks on A's layouts (``own`` steps of ``make signoff``, run one by
one)::

  scan-shift           pass    392 s   idwt 4 of 4, top 16 of 16 chains shift their pattern
  scan-shift-bad       pass    112 s
  reset-x              pass      1 s
  reset-x-bad          pass      1 s
  hold-area            pass      7 s   top 1,887 cells, 2.51%; partition 1,405 cells, 3.01%
  hold-area-bad        pass     14 s
  outline              pass      8 s   core 3158.40 x 2105.46 um, aspect 1.500, flat utilization 51.2%
  outline-bad          pass      6 s
  floorplan            pass     19 s   the top's floorplan and scan check, 16 chains
  floorplan-bad        pass     22 s   fails on bist_en off its edge
  flat-timing          FAIL    125 s
  flat-timing-bad      pass    319 s   fails on the 4 ns clock, and on hold (-0.113 to -0.163 ns)

Flat timing over both levels (A's configuration, 40 ps hold)::

  flat func slow    setup -1.672 (87)   hold -0.190 (5)    FAIL
  flat func fast    setup  1.764        hold -0.113 (22)   FAIL
  flat shift slow   setup 16.195        hold -0.574 (32)   FAIL
  flat shift fast   setup 18.237        hold -0.283 (49)   FAIL

The worst paths are the levels' own: the top's bank path, the partition's
scan input (u_vlift/stage3_even[23] to u_write_low/head[54]),
``scan_in[6]`` into ``u_csin/data_buf[137]`` and ``s_axil_bvalid``.

B's partition
-------------

``make idwt-b`` (8 threads) on A's final partition::

  eco before:   setup -0.581 ns (TNS -3.42), hold -0.223 ns, slew violations 300 (0.8 ns limit)
  eco repaired: setup  0.001 ns (TNS  0.00), hold  0.030 ns, slew violations 86
  eco edits:    267 cells new or resized, 0 removed, wires of 39087 nets destroyed
  route passes  34,259 / 15,718 / 14,862 / 1,160 / 380 / 160 / 37 / 3 / 3 / 0
  eco after:    setup -0.247 ns (TNS -0.71), hold -0.004 ns, slew violations 127
  antenna loop  56 nets; rounds' routes end clean; 3, 1, then 0 nets

Sign-off (4 jobs, ``--record``)::

  SIGNOFF FAIL vdec_idwt_b (not signed off): 25 passed; failed: antenna;
    open: slack, clocks, electrical, goals

The one failure was the pending row ``vdec_idwt_b:antenna``, under which
nothing failed any more; the row was removed and the run repeated
::

  SIGNOFF OPEN vdec_idwt_b (not signed off): 26 passed; open: slack, clocks, electrical, goals. Figures (both runs)::

  setup        -0.195 ns slow on 38 of 13,690 endpoints
               (u_vlift/u_high/u_fifo/read_ptr[0] to u_vlift/high[54])
  hold         met at 60 ps uncertainty: +0.011 ns fast, +0.029 typical, +0.040 slow
  slew         132 pins over 0.8 ns slow (u_vlift/stage4_odd[21] D, 1.445 ns), 3 typical
  fanout       5 clock buffers over 8 (A's tree)
  clocks       port skew 0.625 ns on 31 of 4,179; clock slew 265 ps on 3 pins (typical)
  frozen       181 cells added, 86 resized, 66 moved (0.23%)
  passes       DRC, LVS, antennas, routing, equivalence, gate-level simulation,
               frozen, grid, power 42.14 mW

B's top
-------

``make top-b`` (5 threads) from the top's new final database: the B
partition's LEF was swapped in (its obstructions are A's), then the ECO
with the route of the changed nets (``B_REROUTE_vdec_top = changed``)::

  eco before:   setup -1.672 ns (TNS -15.31), hold -0.084 ns, slew violations 1734 (0.8 ns), capacitance 10
  eco sized:    setup -0.546 ns (TNS -12.10), hold -0.084 ns, slew violations 415, capacitance 5
  eco repaired: setup -0.227 ns (TNS -3.36),  hold  0.030 ns, slew violations 415, capacitance 5
  FLW-0836 ECO: 9307 nets of cells within 1 um of 1150 new or moved cells routed again
  eco edits:    1150 cells new or resized, 0 removed, wires of 13349 nets destroyed
  route pass 1  27,011 violations at 60%, 38,151 at 80%, 62,867 at its end (23 min 45 s)

It was stopped there: at 24 minutes a pass, with the count of its first
pass, it could not have ended within the session. The hold-cell move, which routed
214 nets among kept wires, had ended clean in seven passes; with 13,349
nets, most of them the 1 um neighbours' (9,307), the router met the kept
wires far more often. What was not tried: the changed nets without the
neighbours (``B_NEIGHBOURS = 0``).

Pictures: ``doc/vdec_top_routed_post_route.png`` (the top's routing after
the post-route stage), ``doc/vdec_top_worst_path_post_route.png`` (its
worst path) and ``doc/vdec_idwt_b_routed.png`` (B's partition's routing),
each the final stage's own picture of that database, reduced.

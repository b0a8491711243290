A layouts of the mended RTL at both levels, and their sign-off
==============================================================

What was run
------------

The rebuild of ``2026-12-24_rebuild_after_mends`` was taken to GDS at both
levels and signed off, each stage from the databases that the rebuild had
saved:

* Partition: the sources of 7199a96 (row-store channels 140 um; RTL and
  flow settings equal to those of c5a76dc), synthesis to global route at
  6 threads in the rebuild, then ``make idwt-final`` from the kept global
  route: detailed route at 6 threads, the ECO and its antenna loop at 12,
  the final stage, ``make idwt-abstract`` and ``make idwt-clock-lead``.
* Top: the sources of 9f6d2e2 (top configuration of 35fdbdb,
  ``PARTITION_CLOCK_LEAD`` 3.13 ns; the top's sources are unchanged
  through c5a76dc), synthesis to global route and the first ten route
  passes on the views of the 120 um partition's global route (the
  partition's outline and pins are the same at 140 um:
  ``3_2_place_iop.tcl`` compares equal), then ``make top-route-continue``
  at 8 threads, the clearing session after the antenna loop (below) at
  6 threads, and ``make top-final`` on the 140 um partition's final views
  at 6 threads.
* ``signoff run`` on each level, and the project's own checks on both.

So the top was placed, its tree built and its route repaired on the
earlier partition's timing views; its final stage and sign-off read the
laid-out partition's views. A ``make signoff`` in a clean clone would build
the top on the final views from the start.

Partition
---------

Detailed route from the kept global route (the earlier session's route had
been cut off)::

  passes                 20,712 / 9,015 / 8,270 / 164 / 0   (2,854 s)
  stage antenna repair   540 diodes, route 12,144 ... 0; then 25, 11, 2
                         and 1 diodes, each routed clean; 1 net left

The ECO (``flow/scripts/eco.tcl``) on the extracted route::

  eco before:   setup -0.484 ns (TNS -3.49), hold -0.277 ns, slew violations 24
  eco repaired: setup  0.024 ns (TNS  0.00), hold  0.030 ns, slew violations 15
  eco edits: 285 cells new or resized, 0 removed, wires of 38878 nets destroyed
  route passes  30,838 / 14,081 / 13,800 / 1,105 / 211 / 28 / 9 / 9 / 0
  eco after:    setup -0.595 ns (TNS -3.57), hold -0.230 ns, slew violations 42

As on every earlier partition, the route of every wire gives the repair
back. The antenna loop took 69 nets to none in four rounds (116, 9, 2 and
1 diodes), each round's route ending clean.

The partition's clock insertion delay to its port registers
(``make idwt-clock-lead`` on the final database)::

  clock_lead 3.096 ns over 3385 port registers (1.209 to 3.685 ns), slow corner, final extraction, capacitance x 1.12, 6_final

The top was built with ``PARTITION_CLOCK_LEAD`` = 3.13 ns, taken from the
120 um partition's global route; the laid-out partition's figure is
0.034 ns less.

``signoff run signoff/vdec_idwt.toml`` (4 jobs, 37 minutes)::

  SIGNOFF FAIL vdec_idwt (not signed off): 25 passed; failed: record; open: slack, clocks, electrical

The record check failed because the figures moved with the new layout
(setup -0.581 against a recorded -0.974 ns, hold -0.203 against -0.011,
wire length, 5 exceptions against 4, and the first-beat figure, which the
record row did not yet hold). A second whole run with ``--record`` renewed
the row (below). The misses:

* setup -0.581 ns slow on 55 of 13,690 endpoints (TNS -5.398 ns),
  ``u_vlift/u_high/u_fifo/read_ptr[0]`` to ``u_vlift/high[54]``: the read
  pointer reaches the FIFO's read multiplexer through a chain of seven
  fanout buffers, two of them ``sg13g2_buf_2`` on 171 and 146 fF with
  0.55 and 0.47 ns slews (4.16 to 7.15 ns along the path); the ECO's
  resize did not reach them after the route;
* hold -0.203 ns slow, -0.120 typical, -0.076 fast, on a scan input:
  ``u_vlift/stage3_even[23]`` to ``u_vlift/u_write_low/head[54]`` SCD,
  6 endpoints;
* port skew 0.630 ns on 37 of 4,179 port registers
  (``u_vlift/u_write_low/head[63]`` at 3.605 ns against a mean of 2.975);
  clock slew 261 ps on 3 of 6,521 pins (``u_vlift/stage3_even[59]``);
  5 clock buffers over the fanout limit of 8 (``clkbuf_6_56_0_clk_regs``
  at 12), the leaves that the relocation step split;
* 39 pins over the 1.2 ns slew limit at the slow corner
  (``u_rowstore/bist_rdata[21]`` D, 1.696 ns).

Passed, among others: DRC (density not checked), LVS, antennas, routing,
equivalence, RTL, gate-level simulation, crossings, IR drop, power
42.09 mW. Against the partition of record of f2ad133: setup -0.974 ->
-0.581 ns, hold -0.011 -> -0.203 ns, clock slew 1,120 ps on 188 pins ->
261 ps on 3, port skew 0.575 -> 0.630 ns, slew pins 32 -> 39.

Top
---

``make top-route-continue`` went on from the route's ten passes (42
violations)::

  round of 20 passes   42 42 42 40 40 1 1 0
  round of 30 passes   0
  round of 60 passes   0
  antenna loop         580 nets: 660 diodes, route 8,818 ... 28
                       59 nets: 60 diodes, route 1,830 ... 28
                       29 nets: 29 diodes, route 1,154 ... 28
                       25 nets left, 28 router violations

The 28 violations (shorts and spacing on Metal2 to Metal5) stood unchanged
through the last passes of all three rounds, which then took no time: the
router had given up on them. They lie at the partition's north-west corner
(1,967, 1,477 to 1,490 um), where two nets that the loop rerouted for
their diodes (``net42692``, ``net42690``, long flop inputs from the
partition's west side to the formatter's FIFOs) run 200 um along Metal2
in the one global-route cell column between the top's logic and the
partition's west edge, beside the nets into the partition's north pins.

Three ways to clear them were tried, on the loop's router database:

1. The nets named in the report (21), their wires taken away and routed
   again together along their guides: 199, 57, 41, 29 after four passes
   (stopped).
2. The same nets with each net's first pin taken off and put back inside
   an incremental global route, so that they would get new guides: the
   passes repeated 199, 57, 41, so the guides came out the same
   (stopped).
3. Every net whose guides cross a violation's box widened by 15 um (445
   nets), routed again: 3,259, 477, 267, 81, 70, 70, 70 after seven
   passes, the later passes taking 22 minutes each on one thread
   (stopped).
4. A new router session on the loop's database
   (``flow/scripts/route_continue.tcl``, up to 20 passes): 0 violations
   after its first pass. The fillers went back and its database is the
   top's ``5_route.odb`` (logged as ``5_7_route_continue_clear``).

The flow now runs the fourth after each antenna loop whose route leaves a
violation (``clear`` in ``flow/flow.mk``, at the partition's ECO, the top's
continued route and B's ECO; c5a76dc). The script of the first and third
tries is at d243a75.

``make top-final`` at 6 threads wrote the GDS, the extraction and the
final database. The routed top is ``doc/vdec_top_routed_mended.png`` and
the partition ``doc/vdec_idwt_routed_mended.png``.

Own checks on A
---------------

Run on the two final databases with the commands of ``make signoff``::

  scan-shift           pass    338 s   idwt 4 of 4 chains, top 16 of 16 chains shift their pattern
  scan-shift-bad       pass     95 s
  reset-x              pass      1 s   12 control outputs known in reset from clk cycle 2, after release from 20 to 47
  reset-x-bad          pass      2 s
  hold-area            pass      6 s   top 1,887 cells, 2.51%; partition 1,405 cells, 3.01% (limit 10%)
  hold-area-bad        pass     12 s
  outline              pass      5 s   core 3158.40 x 2105.46 um, aspect 1.500, flat utilization 51.2%
  outline-bad          pass      7 s
  floorplan            pass     13 s   the top's floorplan and scan check on its placement
  floorplan-bad        pass     14 s

Not yet run on these layouts when this record was written: flat timing
over both levels.

Partition sign-off with ``--record``
------------------------------------

The second whole run, with ``--record`` (4 jobs), wrote the record row::

  SIGNOFF OPEN vdec_idwt (not signed off): 25 passed; open: slack, clocks, electrical

Top sign-off
------------

``signoff run signoff/vdec_top.toml`` (6 jobs, on the partition's final
views and its first whole run's report). Every check but DRC had ended
when this record was written::

  PASS  routing, lvs, equiv, rtl, gatesim, crossings, bench, coverage,
        mutants, ir, power, grid, placement, structure, size, design, sdc,
        constrained, exceptions, corners, parasitics, lock
  OPEN  slack        setup -3.4065 ns slow on 78 of 18,411 endpoints
                     (g_pair[2] u_sram_b wdata_q[61] to its macro's A_DIN[61]);
                     hold -0.0642 ns fast on 30 (g_pair[0] u_sram_b bist_q to A_BM[19]);
                     output hold in shift mode -0.72025 ns (s_axil_bvalid), 27 of 151
  OPEN  electrical   577 pins over the slew limit (A_DIN[61] 4.904 ns against 0.595),
                     24 over the capacitance limit (vdec_hold_fb_130/X 560.7 fF)
  OPEN  clocks       port skew 0.578 ns on 1 of 391 port registers
  OPEN  antenna      25 nets (mem_bm[47] at vdec_hold_fb_158/A, ratio 451.74)
  FAIL  macros       lef/vdec_idwt: the obstructions on Metal1 to Metal5 differ
                     from the LEF that the layout was made with

The setup, slew and capacitance misses come from the hold fallback's
delay cells (``flow/scripts/hold_fallback.tcl``, run at the top's global
route). Each was placed at its endpoint's instance location, which for a
bank macro is its lower-left corner; of 245 cells, 107 stand 570 to
970 um from the pin they feed (for example ``vdec_hold_fb_238`` at
(853, 378) um feeding ``g_pair[3].u_pair/u_sram_a/u_macro/A_DIN[63]`` at
(1,661, 366) um), and each drives that wire. The fallback now places each
cell at the pin itself. For the routed top, ``flow/scripts/hold_fb_move.tcl``
moves the cells farther than 50 um from their pins, and the antenna diodes
beside their inputs, to the pins, legalizes them alone, reroutes their
214 nets on an incremental global route, and routes them. Its first run
on the top of record moved 107 cells and 60 diodes, left the farthest
cell 375.6 um from its pin after legalization, and its route went 1,947, 405, 319, 87, 3, 3 and 0 violations in seven
passes, with 9 antenna nets left (the loop's 25 before it), and it wrote
``5_route_hold_move.odb``. That database has not reached a final stage,
extraction or sign-off, so its timing is not known.

The macros check compares the partition's LEF that the top's database
holds (the early views of the 120 um partition's global route, with which
the top was placed and routed) with the laid-out partition's LEF. Pins and
outline are the same; the obstruction shapes differ. The merged layout's
routing and LVS checks pass.

Top: route continued, ECO on the routed database
================================================

The screened top (flow commit 5bb7ed4, route continued on 23b2f55) had 33
router shorts and no repair after the tree: setup -2.195 ns, hold
-0.214 ns, 3,288 slew and 120 capacitance violations, clock slew 1,105 ps
on three register clock pins (top screened route run record). This record
covers a third route continuation and the ECO trials on that database,
all with the partition's views of its second route.

Third continuation
------------------

``flow/scripts/route_continue.tcl`` ran 60 more passes at 8 threads on the
second continuation's database (11 violations). The router stopped after
46 passes with 2 left, 31 minutes in all, about ten of them pin access::

    11 (13 passes) 10 (9 passes) 5 5 5 2 ... 2

A first attempt of the same run was lost at its end: the script it was
reading was rewritten while it ran, and OpenROAD reads a script as it
goes, so the line after the router's call no longer existed and nothing
was written. Scripts in use are no longer edited; trial versions run from
copies.

The two left are shorts to ``VDD`` on Metal5 at x = 1,512 and 1,532 um,
y = 1,260 um, over the second pair's lower macro. The database was
finished to GDS in its own folder (``build/flow/vdec_top_cont3``) and
judged by sign-off on every check that reads the layout but the DRC
(``signoff run signoff/vdec_top.toml -D layout=build/flow/vdec_top_cont3/results
--only structure,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
--out build/signoff/top_cont3 -j 6``)::

    fail shorts: 2 shorts: VDD to fanout_net_4247 on Metal5 at 1512.480 1260.250 um,
      VDD to net5638 on Metal5 at 1532.160 1260.250 um

The flow's ``top-route-continue`` now runs the continuation in the same
rounds (``TOP_CONTINUE_ROUNDS = 20 30 60``). The router's passes depend on
where a round starts and on the thread count (12 for the bounded route,
10, 10 and 8 for the rounds here, 8 in ``make``), so a rebuild is not
bound to give the same wires.

ECO, first form: every wire routed again
----------------------------------------

``flow/scripts/eco.tcl`` (``VDEC_ECO_SCOPE = all``, ``VDEC_ECO_REROUTE =
guides``) at 8 threads, from the 33-short database. The repair on the
extraction (sign-off's capacitance scale)::

    eco before:   setup -2.195 ns (TNS -241.41), hold -0.214 ns, slew violations 3288, capacitance violations 120
    eco sized:    setup -1.780 ns (TNS -174.95), hold -0.264 ns, slew violations 954, capacitance violations 45
    eco repaired: setup -0.288 ns (TNS -0.56), hold 0.030 ns, slew violations 938, capacitance violations 45

repair_design inserted 255 and then 141 buffers (639 and 146 nets over
the slew limit on its own count), the setup passes 130 and 130 and took
back 58 chained ``sg13g2_buf_1`` cells, and hold took 137 buffers. The
"sized" and "repaired" figures read new nets without parasitics, so they
are not sign-off figures.

Three faults showed in this form:

* With unchanged cells locked, the legalizer moved a new buffer up to
  600 um (76,110 um over 1,283 cells). Unlocked, the average move was
  1.3 um but the largest still 571 um.
* The antenna repair on the global route stopped when five of its diodes
  found no site (DPL-0036), the first time with the fences exclusive and
  again with them open to other cells during the repair, so the fences
  are not the cause. The diodes were left on top of other cells. The ECO
  now removes such diodes after its route (``flow/scripts/eco_diodes.tcl``,
  seen to remove a diode moved onto a buffer in the partition's database
  and leave the placement legal).
* Every one of 75,171 signal wires was destroyed and routed again along
  the incremental global route's guides: the router's first pass ended
  at 102,824 violations (the flow's own first pass had 53,269), and its
  second stood at 92,626 when 60% done, 28 minutes in. At that rate the route would not
  have ended within the session, and it was stopped.

Clock repeaters
---------------

The three register clock pins over the clock-slew limit sit on tree nets
whose level-8 buffers stand about 1,100 um from their loads
(``clknet_8_128_0_clk_regs``: driver at y = 1,327 um, seven loads at
y = 238 to 344 um). ``flow/scripts/clock_repeaters.tcl`` gives a tree net
whose loads lie within 350 um of their centre while the farthest lies
more than 700 um from the driver a ``sg13g2_buf_8`` at that centre and a
``sg13g2_buf_16`` half-way; the ECO calls it where
``VDEC_ECO_CLOCK_REPEATERS`` is set (700 at the top). Two nets qualified::

    [INFO FLW-0790] Clock repeater 0 on clknet_8_128_0_clk_regs: 7 loads, farthest 1130 um, centre 1066 um from the driver
    [INFO FLW-0790] Clock repeater 1 on clknet_8_130_0_clk_regs: 6 loads, farthest 1126 um, centre 1064 um from the driver

``clknet_8_129_0`` and ``clknet_8_131_0`` run as far, but their loads are
spread (899 and 391 um from their centre) and were left alone.

ECO, kept form
--------------

``VDEC_ECO_REROUTE = kept`` keeps every unchanged cell locked and every
unchanged wire and guide, destroys only the wires of the nets whose pins
changed or moved and of the nets to macro pins and ports (whose wires come
back slanted from the database), and routes those along the incremental
global route. Antenna repair is off in this form (``VDEC_ECO_ANTENNAS =
0``), since its jumpers would move kept nets. Run at 6 threads from the
third continuation's database (2 shorts): the same repair as above, 1,284
cells new or resized, and the wires of 6,798 nets destroyed.

The incremental global route of the changed nets took 17 minutes, and
the router's first pass read the kept wires: it stood at 0 violations at
10% and 20% of the design after 12 minutes, then at 372,343 by 30%. It was
stopped there. Where the router meets kept nets with guides in a region
it routes them again over their own wires, as in the partition's first
ECO trials (515,609 violations); which regions set it off was not traced.

So neither form of the ECO's route ends within a session at the top, and
the ECO is not part of the top's final stage (``make top-eco`` stays a
target of its own). The route of record stays the continued one, with
no post-route repair. What is left to try: the router on the changed nets
alone with every other net's guides removed but its wires kept, or an ECO
small enough (the hold and transition scope) that a full reroute of the
touched region only is needed.

The last two shorts
-------------------

The two nets of the last shorts (``fanout_net_4247`` and ``net5638``)
lost their wires and the router ran 60 passes on the continued database
at 8 threads (``build/flow/vdec_top_fix2``, a probe script, not in the
flow); no guide of either net is on Metal5 at the short points, so their
guides were left as they were. The first pass ended at 10 violations and
the route settled at 2 again, the same two nets shorted to ``VDD`` on
Metal5 at x = 1,541 and 1,559 um, y = 1,260 um, a few microns from where
they were. The router does not find another way past the macro's supply
there; a guide or a blockage that keeps these nets off Metal5 over that
macro is the next thing to try.

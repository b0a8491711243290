Partition: rebuffer chains on the worst setup path
==================================================

Runs of 2026-12-22 on the partition's database of record (make signoff's
rebuild from a clean clone of 6af7ba4, copied to ``build/flow/idwt_msig``),
with the flow of this commit. Probe folders under
``/var/cache/vdec-probe/s10`` (not committed); the figures below are copied
from their logs.

What the worst path is made of
------------------------------

The partition's whole sign-off run reads setup -0.891 ns at the slow corner
(31 endpoints). The same path, read again in OpenSTA on the final database
with sign-off's slow-corner SPEF (``report_checks -fields {fanout cap
slew}``), has 34 ``rebuffer*`` cells in a row inside the odd step of the
vertical lift, each driving one load of 4 to 13 fF::

     2  0.033 0.146 0.455  3.703 ^ u_vlift/stage3_high[18]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     1  0.087 1.130 0.957  4.660 ^ u_vlift/g_odd[1].u_odd/_251_/Y (sg13g2_xnor2_1)
     ...
     2  0.011 0.182 0.295  6.018 ^ u_vlift/g_odd[1].u_odd/_254_/X (sg13g2_xor2_1)
     1  0.005 0.051 0.174  6.192 ^ u_vlift/g_odd[1].u_odd/rebuffer7862/X (sg13g2_buf_1)
     ...   (32 more rebuffer cells: 11 of the 34 sg13g2_buf_1, 23 sg13g2_buf_2, 0.11 to 0.17 ns each)
     1  0.010 0.078 0.147 10.292 ^ u_vlift/g_odd[1].u_odd/rebuffer7391/X (sg13g2_buf_1)
     1  0.033 0.463 0.415 10.707 ^ u_vlift/g_odd[1].u_odd/_461_/Y (sg13g2_xnor2_1)
     ...
                 0.199 0.002 11.557 v u_vlift/u_write_high/g_entry[1].value[18]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                    -0.891   slack (VIOLATED)

The chain is 4.3 ns of the path. Its 34 cells stand within about 34 x 34 um
(x = 664 to 697 um, y = 854 to 888 um, on the final database), so they are not repeaters along a
long wire; they are what ``signoff help closing`` (ihp-sg13g2, at size)
describes, repair_timing stringing rebuffer cells on a side path. A count of
chained rebuffer cells (one driven by another) in each database of the
partition of record:

=================== ============== ======= ==============
database            rebuffer cells chained longest chain
=================== ============== ======= ==============
4_1_cts             23             8       2
5_1_grt             148            62      30
5_3_fillcell        148            62      30
6_final (after ECO) 175            84      34
=================== ============== ======= ==============

So the global-route stage's repair makes the chain (its repair_timing runs
the stock move sequence with buffering), and the ECO's buffering pass adds
to it. The unchain pass of ``flow/scripts/setup_passes.tcl`` did not catch
it: it runs only after the tree, at the top, and takes only
``sg13g2_buf_1`` cells, where sizing had made some of the chain
``sg13g2_buf_2``.

Taking the chains out at global route
-------------------------------------

Each trial starts from the partition of record's ``4_cts.odb`` at 4
threads. The stage itself, replayed (``do-5_1_grt`` with the flow's
``TNS_END_PERCENT=10``), ends at setup -0.825 ns (TNS -44.55 ns) and hold
0.020 ns on its global-route estimate, the same as the record's stage at 10
threads.

1. In the stage (POST_GLOBAL_ROUTE_TCL), with an incremental route
   started: ``remove_buffers`` crashed (signal 11 in
   ``grt::GlobalRouter::removeNet`` from ``dbNet::mergeNet``). That trial
   had left out ``TNS_END_PERCENT=10``, and its repair had reached -0.585 ns
   before the crash.
2. In the stage, with no incremental route: the same crash. The step now
   runs in a session of its own after the stage
   (``flow/scripts/grt_unchain.tcl``), which reads the stage's database,
   takes the cells out, routes globally again, runs a sizing repair without
   buffering and hold repair, legalizes and routes the changed nets
   incrementally.
3. Every chained cell out, the chains' heads too (88 cells)::

       grt unchain unchained: setup -1.661 ns (TNS -134.27), hold -0.167 ns
       grt unchain after: setup -1.195 ns (TNS -75.26), hold 0.026 ns

   The write-high path above went from -0.15 to +0.78 ns on placement
   estimates, but ``ev_sat`` went from +0.02 to -0.59 ns: the chain's first
   cell had kept the odd step's other loads off the saturation flag's
   branch.
4. Every chained cell but each chain's head (62 cells)::

       grt unchain unchained: setup -0.780 ns (TNS -7.36), hold -0.115 ns
       grt unchain after: setup -0.710 ns (TNS -3.51), hold 0.030 ns

   against -0.825 ns (TNS -44.55 ns) for the stage alone. The worst
   endpoint is now ``ev_sat``.

The fourth form was run again with the committed script (the chain search
moved into ``flow/scripts/setup_passes.tcl``) and gave the same three lines.
The flow takes it: ``make idwt-route`` runs the stage, then the
step (``grt_unchain.done`` mark), then the detailed route. The ECO's setup
passes at the partition become ``sizing buffering unchain-tails sizing``
(``VDEC_ECO_SETUP_PASSES``), which no ECO has run yet. The step's two
checks were each seen to stop a spoilt trial: a name that no cell has
(``VDEC_UNCHAIN_SPOIL=name``, FLW-0820) and the chains left in place
(``VDEC_UNCHAIN_SPOIL=keep``, FLW-0821, "62 chained rebuffer cells left
after remove_buffers").

The flow's own target was tried on a copy of the partition of record's
work folder (``make -f flow/flow.mk idwt-route FLOW_WORK=...``, 4 threads):
the stage was up to date, the step ran on its database, gave the same three
lines, replaced ``5_1_grt.odb`` and wrote its mark, and the detailed route
started on it; that route was stopped, since the probe below had already
routed the same database.

Detailed route from the step's database
---------------------------------------

The step's database of the fourth form went through the flow's detailed
route and filler stages (``do-5_2_route do-5_3_fillcell``, 6 threads, 1 h
31 min beside the top's sign-off run) and routed to no violation, as the
record's route had (its last router passes: 231, 17, 6, 0 violations). Extracted as the ECO does
(the platform's rules, sign-off's capacitance scale for each corner), the
routed partition before any ECO reads, against the record's own route
before its ECO (the ECO's "eco before" line)::

    this route:        setup -0.708 ns (TNS -31.96), hold -0.222 ns, slew violations 228
    record's route:    setup -0.813 ns (TNS -33.43), hold -0.110 ns, slew violations 252

The worst endpoints are now an output (``vl_wh_wdata[48]``, a
``sg13g2_nand2_2`` of the write FIFO's read multiplexer driving 239 fF at
1.17 ns of slew), the horizontal write FIFO's clock-gate enables (-0.70
ns) and ``ev_sat`` (-0.49 ns); none runs through a rebuffer chain. These
are what the ECO's transition and setup repair takes on; that ECO, with its
new ``unchain-tails`` pass, has not been run on this route (the partition's
ECO took about two hours at 10 threads), so this route is not a database of
record.

The ECO on that route
---------------------

The flow's ECO (``flow/scripts/eco.tcl``, 6 threads, with the partition's
new passes ``sizing buffering unchain-tails sizing``) was started on that
route. Its lines before its own route::

    eco before: setup -0.708 ns (TNS -31.96), hold -0.222 ns, slew violations 228, capacitance violations 0
    eco sized: setup -0.708 ns (TNS -28.62), hold -0.222 ns, slew violations 74, capacitance violations 0
    unchain-tails: 75 chained rebuffer cells behind a chain's head
    eco repaired: setup -0.113 ns (TNS -0.49), hold 0.030 ns, slew violations 69, capacitance violations 0
    eco edits: 327 cells new or resized, 15 removed, wires of 36627 nets destroyed

On the record's route the same point read -0.431 ns (TNS -3.64) with 73
slew pins. The ECO's buffering pass had strung 75 more chained rebuffer
cells, which the new pass took out. What its route of every wire gives
back is not known yet: on the record that route took -0.431 ns to -0.882
ns.

That ECO did not get to its route: after the antenna repair on its global
route had put in 67 diodes and jumpers (95, 40, 4, then 0 violations), the
antenna report on that global route stopped the script with ANT-0008 ("No
detailed or global routing found"), so nothing was written. The report is
only a look at the global route; the antenna check that counts follows the
detailed route, then the antenna loop and sign-off's antenna check. Since
ea1bbe8 the ECO catches a stop there, warns (FLW-0830) and writes ``NOT
RUN`` and the message into ``eco_grt_antennas.log``; the run below went
through it that way.

What is left on that path
-------------------------

With the chains gone, the partition's worst endpoint on the global route is
the saturation flag ``ev_sat``, through the same odd step. Its launch
register ``u_vlift/stage3_high[18]`` stands at y = 336 um and the odd
step's cells at y = 850 to 890 um and 1,160 um, so ``_251_``
(``sg13g2_xnor2_1``, the kit's only xnor size) drives 76 fF at 0.99 ns of
slew (0.85 ns) into two wire buffers (0.63 ns). That placement, not the
chain, is the next thing to answer.

The partition rebuilt with the step (clean clone of ea1bbe8)
------------------------------------------------------------

The partition flow ran whole from a clean clone of ea1bbe8 (``make
rtl-snapshot idwt-synth idwt-route idwt-final`` and ``make idwt-abstract``,
``FLOW_CORES=10``, 11:50 to 15:36). Its tree stage equals the record's
(the step read the same -0.825 -> -0.710 ns, TNS -3.51, hold 0.030 ns, 62
chained rebuffer cells), and the route and the ECO gave::

    5_2_route        ... 721 66 35 0 violations, the stage's antenna loop: 231 17 6 0
    5_4_eco before:  setup -0.708 ns (TNS -31.96), hold -0.222 ns, slew violations 228
    5_4_eco repaired: setup -0.113 ns (TNS -0.49), hold 0.030 ns, slew violations 69 (75 chained cells taken out)
    FLW-0830         antenna report on the ECO's global route not run (ANT-0008), the ECO went on
    ECO route        26177 13523 12264 592 26 0 violations
    eco after:       setup -0.848 ns (TNS -24.57), hold -0.001 ns, slew violations 100  (flow's extraction)
    5_5_eco_antennas 60, 5, 2 antenna nets; 100, 6, 2 diodes

The route of every wire again gave back most of what the repair won on
the extraction (-0.113 to -0.848 ns; on the record -0.431 to -0.882 ns).
Sign-off's whole run on this layout (``signoff run signoff/vdec_idwt.toml
-D layout=<clone>/build/flow/vdec_idwt/results --out
build/signoff/idwt_s11 -j 8``, 16:40 to 17:00, without ``--record``)::

    SIGNOFF FAIL vdec_idwt (not signed off): 18 passed; failed: gatesim, size, equiv, routing, antenna, lvs, parasitics, record; open: slack, clocks, electrical
    setup/func/slow:        -0.468 ns on 39 endpoints, u_vlift/stage3_high[18] to ev_sat   (record: -0.891 on 31)
    output_setup/func/slow: -0.618 ns on 34 of 441, u_vlift/u_write_low/read_ptr[0] to vl_wl_wdata[0]   (record: -0.455 on 28)
    hold 0.016 ns; slew 99 pins over at the slow corner (record 78); clock slew 286 ps on 79 pins (record 274 ps on 70)
    routing/lvs opens: 7 signal nets open, e.g. u_rowstore/net8136 (rebuffer8139/X does not reach fanout3602/A),
                       u_vlift/g_even[1].u_even/net8130; the same 7 nets lack parasitics
    antenna: 2 nets, hl_hi_rdata[17] on Metal2 at hold8184/A (ratio 427), bist_bm[29] on Metal3 at hold6999/A (415)

The size, equivalence and gate-simulation items stopped with an error
because the call named no ``synth`` folder (the configuration's default
points into main's own build folder, which was empty on this machine);
they are errors of the call, not findings on the layout. DRC passed.

The step took the partition's core setup from -0.891 to -0.468 ns, but
the output setup is worse (-0.618 ns), and the layout has 7 open nets on
rebuffer and fanout cells in the even steps and the row store and 2
antenna nets, so it is not taken as the database of record. Where the
opens come from (the ECO's route, or the antenna loop's incremental
routes) has not been read yet.

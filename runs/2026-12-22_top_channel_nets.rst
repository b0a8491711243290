Top with the channel nets cut
=============================

The timing-driven placement of the top (top placement modes run record)
left all of its 111 global-route overflows at the west mouths of two bank
channels, where the BIST bus and the dequantizer's requests enter. BIST now
enters each pair's request path ahead of the request registers, so a
channel carries 354 nets instead of 431 and the top has 1,383 fewer flops
(design review rows J1 to J5). We took the top of 132a6c0 through its
global route on the rebuilt partition's tree-stage views
(``runs/2026-12-22_idwt_pipelined_rebuild.rst``), at 4 threads to the tree
and 6 for the global route, then routed it at 8 threads.

A first placement of 95d82a5, where the read capture flops had also left
the wrappers, diverged in global placement (GPL-0307 at iteration 230): the
channel fences held 12.9% of their area, and their overflow rose as the
timing-driven weights came in. With the capture flops back in the wrappers
the fences hold 23.4%, and the placement ended normally. A copy placed
with ``MAX_PLACE_STEP_COEF = 1.03`` also ended; it was stopped at its tree
stage and is not compared here.

Stages
------

::

    3_3_place_gp        17:06    timing-driven, density 0.55
    4_1_cts             12:55    partition pin 1.026 ns, registers' mean 3.571 ns (slow);
                                 setup -0.236 ns after repair (u_idwt/scan_en), 1,504 hold buffers
    5_1_grt             first pass: 1 overflow (Metal5); repair: setup -0.193 ns (9 endpoints),
                                 hold -0.028 ns, then 17 delay cells of the hold fallback
                                 antennas: 657 nets, 281 diodes, 32 without a site (DPL-0036),
                                 the stage's route made again: no overflow, 546 antenna nets

=====================================  ================  ================  ================
                                       record (6af7ba4   timing-driven,    channel nets
                                       flow)             old RTL           (132a6c0)
=====================================  ================  ================  ================
global route overflow                  377               111               0
detailed route to no violation         1 h 47 min and    not run           33 min
                                       three rounds
wire length at global route            not measured      9.07 m            8.60 m
setup after the stage's repair         -0.130 ns         -0.143 ns         -0.193 ns
=====================================  ================  ================  ================

The placement picture is ``doc/vdec_top_place_channel_nets.png`` and the
first pass's congestion map ``doc/vdec_top_congestion_channel_nets.png``
(one overflow left).

The partition's registers
-------------------------

With the clock pins on the east edge the partition's pin is clocked at
1.026 ns and its registers, 2.62 ns further in, at about 3.65 ns, 0.08 ns
after the top's mean of 3.571 ns. The views are those of the partition's
tree stage, so this is the tree's estimate and not yet a flat timing.

Antennas
--------

``flow/scripts/grt_antennas.tcl`` runs in the global-route stage with the
fences open. Its first form, jumpers alone and then diodes, stopped the
stage: the jumper pass left no global route (GRT-0045), and the stage's
parasitics then failed (EST-0005), so 15 minutes of repair were lost. In
its second form one repair call inserted 281 diodes, 32 more found no
site, and the repair again left no global route. The hook makes the route
again, which keeps the diodes but loses the jumpers, so the check after
it counts 546 of the 657 antenna nets. What the detailed route leaves is
the antenna check's figure.

Detailed route
--------------

``make top-route-continue top-final`` at 8 threads, started 22:23. The
route ended with no violation after nine passes in 33 min 25 s, where the
record's route had needed ten passes (1 h 47 min at 10 threads) and three
continuation rounds::

    this top     43547 22655 21036 946 47 22 22 2 0
    record       55595 27670 25346 4061 1500 983 810 633 549 361 196, then rounds of 20, 30 and 60

The continuation rounds then found nothing (0 violations each, 11 minutes
of reading and checking), and the final stage wrote the extraction and the
GDS, with the partition's GDS of its d65491e rebuild merged in. The route
stage's own antenna check counts 514 nets. The routed picture is
``doc/vdec_top_routed_channel_nets.png`` (fillers shown).

Timing and antennas at sign-off
-------------------------------

``signoff run signoff/vdec_top.toml --only timing,antenna`` on the final
database, with the partition's tree-stage views (``-D idwt``), at 8 jobs
(``SIGNOFF PARTIAL``; corners, parasitics, constraints, exceptions and SDC
pass)::

    fail setup/func/slow_1p08V_125C: -0.78374 ns, u_pbuf/hold_q to u_pbuf/g_pair[2].u_pair/u_sram_a/wdata_q[35]; 45 of 18303 endpoints
    fail hold/func/fast_1p32V_m40C: -0.077809 ns, bist_bm[35] to u_bist/b_bm[35]; 13 endpoints
    fail hold/shift/typ_1p20V_25C: -0.050053 ns, cs_data[3] to u_csin/input_data[3]; 16 endpoints
    fail slew/func/slow_1p08V_125C: 405 pins over; worst u_csin/u_fifo_high/_152_/A0 2.06 ns
    fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_csin/u_fifo_high/u_macro/B_DOUT[11] 104.8 fF (at most 64)
    fail slew/func/typ_1p20V_25C (clock): 154.26 ps, u_pbuf/g_pair[1].u_pair/u_sram_a/wdata_q[4]/CLK; 1 of 8151 pins
    fail nets: 514 nets break an antenna rule; b_addr[3] on Metal2 at place39583/A (ratio 233.23)

=====================================  ================  ================
                                       top of record     this top
                                       (6af7ba4)         (132a6c0)
=====================================  ================  ================
setup, slow corner                     -1.401 ns (385)   -0.784 ns (45)
hold, worst corner                     -0.306 ns         -0.078 ns
pins over the transition limit, slow   1,520             405
clock slew, typical                    900 ps (3 pins)   154 ps (1 pin)
port skew, shift mode                  1.234 ns          met
antenna nets                           590               514
=====================================  ================  ================

Neither top has had a post-route repair. The worst setup path now starts
at the buffer's ``hold_q``, which gates every arbiter and, since commit
132a6c0, also selects BIST in every pair's request mux. It runs through an
arbiter's grant logic into a bank's request register, 4.2 ns of logic and
wire after a clock arrival of 3.62 ns. A copy of ``hold_q`` beside each
arbiter and pair is the candidate fix. The capacitance misses are the
codestream FIFO macro's read pins.

The routing check (``--only routing,lvs``) passes: 6 of 6 items, no open
and no short. LVS did not conclude: it stopped on the partition
(``error inside/vdec_idwt: nothing shows that this macro is clean``),
because the partition's own whole run, whose LVS passed on the same GDS,
ran in another work folder where the top's run does not look. That is a
set-up of this trial, not a layout finding.

Not checked
-----------

The DRC, LVS (see above), function and project checks have not run on
this top, and its timing rests on the partition's tree-stage views, not
on a routed partition's.

README before the hand-off rewrite
==================================

The project's README as it stood at commit d526cb1, kept for its history of
the layouts and decisions before the A and B steppings' run. Its figures
are those of the runs it names.


Sivash-VDEC is the JPEG XS style video decoder of an IP broadcast gateway.
It decodes one 1080p60 4:2:2 10-bit stream with one vertical and five
horizontal 5/3 levels, a few lines behind the input, in IHP SG13G2 at
120 MHz. Compressed 64-bit words enter on the west edge, pixels leave on
the east edge as 40-bit AXI4-Stream video, and a 60 MHz AXI4-Lite slave on
the north edge holds the picture size and the error flags. The block has
15 SRAM macros in two levels: the inverse wavelet transform ``vdec_idwt``
is a hardened partition inside ``vdec_top``.

.. image:: ../doc/vdec_top_place_channel_nets.png
   :width: 360

The top of commit 132a6c0 placed timing-driven at a density of 0.55
(``runs/2026-12-22_top_channel_nets.rst``): the precinct column over the
core's height with its wrappers fenced in the channels, the FIFO pair in
the south-west corner, the count store in the north-west corner, the
partition in the south-east corner and the clock pins on the east edge
just above it. Its global route leaves no overflow.

The design is **not signed off**. ``make signoff`` has run from a clean
clone of commit 6af7ba4 to its end, and its layouts are the databases of
record at both levels. The partition (120 um row-store channels, route,
post-route ECO and antenna loop) passes routing, antennas, DRC, LVS and
the port buffers, meets hold, and misses setup by 0.89 ns after
extraction on 31 endpoints. The top routes to no router violation and
passes routing, the kit's DRC and LVS; with no post-route repair it misses
setup by 1.40 ns and hold by 0.31 ns, with 1,520 slew violations and 590
antenna nets. Figures are from the sign-off runs of
``runs/2026-12-21_make_signoff.rst`` unless a row names another run.

The RTL has changed since those layouts (see RTL freeze), so they no
longer match the committed RTL, and the sign-off command's RTL and levels
checks would fail on them. On the new RTL, the partition has been rebuilt
and run through sign-off (``runs/2026-12-22_idwt_pipelined_rebuild.rst``,
not adopted), and the top has been routed with no overflow at its global
route and no violation after nine detailed-route passes in 33 minutes at
8 threads (``runs/2026-12-22_top_channel_nets.rst``), on the partition's
tree-stage views. Neither level has a layout of record on the committed
RTL yet.

.. image:: ../doc/vdec_top_routed_rebuild.png
   :width: 480

The top of record (``make signoff`` from a clean clone of 6af7ba4, on the
partition of record's views), routed with no router violation and
finished to GDS, fillers shown.

.. image:: ../doc/vdec_idwt_routed_rebuild.png
   :width: 240

The partition of record, routed (``make signoff`` from a clean clone of
6af7ba4, fillers shown): the row-store macro stack on the east side with
its 120 um channels.

.. image:: ../doc/vdec_top_routed.png
   :width: 480

An earlier top, the screened route (flow commit 5bb7ed4 with the route
continuation of commit 23b2f55), which kept 33 router violations.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 9d9dc80 (tag ``rtl-freeze-1``). The die
outline that the flat 53% utilization gives is 3,218.88 x 2,165.94 um
(core 3,158.40 x 2,105.46 um, aspect 1.5), with the partition
1,213.92 x 1,451.52 um inside it. After the freeze an RTL change needs a
reason from a report, a review or a failing test, a review of its own and
the whole bench passing. The changes since:

* The top ties the buffer's lane masks for the two vertical writers to
  ones (commit 992f8b8), because sign-off's crossing check read the
  partition's constant outputs as asynchronous inputs (review row E8).
* The vertical engine's odd step ends in a register and its write FIFOs
  keep their oldest word in a register (commits 45784d4, c0b0c2f), for the
  partition's 0.891 ns setup miss through the odd step and its 0.455 ns
  output miss (review rows H1 to H7).
* BIST enters each bank pair's request path ahead of the request
  registers, so the wrappers keep no BIST registers and a channel carries
  354 nets instead of 431 (commit 057558c), and BIST takes a macro on the
  buffer's hold rather than on the absence of a grant (commit 132a6c0).
  Moving the read capture flops to the channels' east mouths was tried and
  reverted (ca001ba), since the macro is 784 um wide and the move cost
  0.43 to 0.62 ns on the read path (review rows J1 to J5).

The bench passes whole on commit 132a6c0 (16 of 16 items, coverage and
mutants within their bars).

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures from placement use ideal clocks and the SRAMs' Liberty views.

.. list-table::
   :header-rows: 1

   * - target (specification)
     - measured
     - run, commit
   * - output rate, at least 2,500 samples per 1,000 cycles
     - 2,583 at ``N_LANES`` = 5, on the 1920 x 64 workload and on a whole
       1920 x 1080 picture alike (met; the plan's 10% margin, 2,750, is
       not). 2,562 on both before the odd step's pipeline
     - bench run ``workload`` and ``make workload-full``, 132a6c0
   * - core clock 120 MHz, setup uncertainty 250 ps, slow corner
     - partition of record (``make signoff``'s rebuild of 6af7ba4): -0.378
       ns at global route after repair, -0.431 ns after the ECO's repair on
       its extraction, -0.891 ns (31 endpoints) in the whole sign-off run;
       before it, -1.824 ns on the second route and -1.292 ns (234
       endpoints) after its ECO; top of record (``make signoff``'s, from
       a clean clone of 6af7ba4): -0.130 ns at global route after repair,
       -1.401 ns (385 endpoints) in its whole sign-off run, with no
       post-route repair
     - ``runs/2026-12-21_make_signoff.rst`` (6af7ba4),
       ``runs/2026-12-20_idwt_eco.rst`` (7fe443d),
       ``runs/2026-12-21_top_screened_route.rst`` (5bb7ed4)
   * - the same, on the committed RTL (not adopted)
     - partition rebuilt from a clean clone of d65491e: -0.419 ns at global
       route, +0.004 ns after the ECO's repair on its extraction, -1.291 ns
       (43 endpoints, the even step from ``use_stored``) and recovery
       -0.325 ns in the whole sign-off run, after the ECO's route of every
       wire; top of 132a6c0 on that partition's tree views: -0.193 ns at
       global route after repair, no overflow
     - ``runs/2026-12-22_idwt_pipelined_rebuild.rst``,
       ``runs/2026-12-22_top_channel_nets.rst``
   * - outline 1.5:1 at 53% starting utilization
     - top core 3,158.40 x 2,105.46 um (die 3,218.88 x 2,165.94 um), flat
       utilization 54.0% at the last check; partition 1,213.92 x
       1,451.52 um
     - floorplan check; ``doc/floorplan.rst``
   * - layers Metal1 to TopMetal1, nothing on TopMetal2
     - top signals Metal2 to TopMetal1 since a89f6d3, partition Metal2 to
       Metal5
     - flow settings
   * - about 32,000 cells (corrected to the trial synthesis: top at most
       80,000, partition 24,000)
     - 89,844 standard cells in the synthesis reports at the lowest lane
       count: top 61,363, partition 28,481, by unit in the specification's
       size table; sign-off's own size check passes on the rebuilt
       partition
     - ``make unit-table``, synthesis of 95d82a5
   * - full scan, clock gating
     - 16 chains stitched at placement, four through the partition; 58
       clock gates in the partition
     - floorplan check
   * - routed, DRC and LVS clean
     - partition: no router or antenna violations, LVS and the kit's DRC
       pass in the whole sign-off run (make signoff's rebuild of 6af7ba4,
       as on the second route and its ECO before it);
       top of record: global route 377 overflows, detailed route to no
       router violation (ten passes and continuation rounds of 20, 30 and
       60), routing, the kit's DRC (density not checked) and LVS pass in
       its whole sign-off run; 590 antenna nets (the top skips antenna
       repair). The screened route before it kept 2 shorts
     - ``runs/2026-12-21_make_signoff.rst``,
       ``runs/2026-12-21_top_screened_route.rst`` (5bb7ed4, 23b2f55),
       ``runs/2026-12-21_top_eco.rst`` (1a99f90)
   * - setup and hold after extraction, every mode and corner
     - partition of record: setup -0.891 ns (the vertical lift's odd
       step), output setup -0.455 ns, recovery and hold met (the ECO of the
       second route: -1.292 and -0.297 ns; the second route alone: -1.824,
       -0.841, recovery -0.164, hold -0.166 ns); top of record, no
       post-route repair: setup -1.401 ns (385 endpoints, a
       ``sg13g2_nor3_2`` driving 363 fF in the buffer's read path), hold
       -0.306 ns (slow), -0.191 ns (typical) and -0.137 ns (fast) at the
       bank wrappers' write-mask and scan inputs; flat timing over both
       levels gives the same setup and hold
     - ``runs/2026-12-21_make_signoff.rst`` (third call)
   * - max transition 1.2 ns, clock slew, port skew
     - partition of record: 78 pins over 1.2 ns, port skew 0.512 ns
       (limit 0.5) on 2 registers, clock slew 274 ps on 70 pins at the
       typical corner (limit 150), every scan port buffered (the ECO of the
       second route: 142 pins, 0.785 ns, 364 ps, five ports); top of
       record: 1,520 pins over 1.2 ns and 6 over the capacitance limit at
       the slow corner, port skew 1.234 ns (limit 1.2) on 48 registers in
       shift mode, clock slew 900 ps on 3 pins at the typical corner
     - same
   * - hold buffers under 10% of cell area
     - top of record 4.82% (4,019 cells), partition of record 2.33%
       (1,019 cells)
     - ``make hold-area`` in ``make signoff``'s third call
   * - static IR drop 3% (2% top, 1% partition), power
     - partition: 40.85 mW from the workload's activity (partition of
       record; 39.95 mW on the second route's ECO),
       and the power and static IR-drop checks pass in the whole sign-off
       run; top of record: 190.23 mW
       (the partition counted by its Liberty view only), and its power and
       static IR-drop checks pass
     - partition record run on the partition of record, top sign-off run
       in ``make signoff``'s third call
       (``runs/2026-12-21_make_signoff.rst``)
   * - B stepping ECO (60 ps hold, 0.8 ns transition)
     - not started beyond its sign-off configurations
       (``signoff/vdec_idwt_b.toml``, ``signoff/vdec_top_b.toml``: the B
       limits, ``[frozen]`` on A's routed databases, and the ECO's goals);
       the ECO stage (``flow/scripts/eco.tcl`` and the antenna
       loop ``flow/scripts/eco_antennas.tcl``) is the partition's final
       stage since 7fe443d; at the top its route does not end within a
       session, so the top's final stage runs without it
     - ``runs/2026-12-20_idwt_eco.rst``, ``runs/2026-12-21_top_eco.rst``

Status
~~~~~~

Closed:

* Specification, interface document, review table (plan, second review,
  architecture changes, the full-height column, the east-edge clock port,
  the pipelined odd step, the channel nets), reference model and
  generated test cases.
* RTL of every unit and the self-checking testbench: all twelve runs pass,
  the workload on a 1920 x 64 picture, with coverage above 90% of lines
  and branches and mutants in CI.
* Constraints by mode for both levels; ``signoff run --early`` passes at
  both levels in CI.
* ``N_LANES`` set to 5 from the workload figures and cell counts at 5 to 8
  lanes.
* Back-to-back SRAMs 1.92 um apart at both levels for the NWell spacing
  rule (NW.b1).
* After the tree, setup is repaired in passes by level, and chained
  ``sg13g2_buf_1`` rebuffer cells are taken back between the passes (the
  partition went from -0.35 ns to met, the top's estimate from -2.05 to
  -1.82 ns on the fenced placement).
* The top's floorplan: the precinct column over the core's height with
  139.86 um channels, each an exclusive fence for its two macro wrappers,
  the FIFO pair and the count store in the west corners, no pins beside
  the column, and TopMetal1 for signals. Placed for wire length instead of
  routability, the top routed globally with 1,163 overflows after the
  tree (68,683 on the first pass) and its setup after the tree went from
  -1.83 to -0.45 ns.
* The strip between the column and the partition, where the buffer's
  queues, arbiters and read muxes sit, had filled to 60 to 90% of its
  area and held the top's overflow. A screen of fixed filler cells over
  30% of its sites during global placement took the placed top's global
  route from 694 to 194 overflows and, after the tree, from 1,163 to 435
  (``runs/2026-12-21_top_strip_screen.rst``).
* The top's detailed route is bounded at ten passes so that the flow
  writes its database, and goes on from that database
  (``flow/scripts/route_continue.tcl``, ``make top-route-continue``). The
  screened top routed to 99 violations in eleven passes (1 h 44 min at
  12 threads) and to 33 after 20 more, and has its final database and GDS
  (``runs/2026-12-21_top_screened_route.rst``).
* Long macro clock branches get repeaters, which brought the partition's
  clock pin from 2.59 to 2.06 ns and met hold at the top with 2,679 hold
  buffers instead of 3,872.
* The partition's own testbench (``tb/idwt``) catches 28 of 30 drawn
  mutants and 17 of 20 in control logic, with 100% of lines and branches;
  the five survivors change no defined output (``tb/idwt/README.rst``).
* The flow's wire estimates, the ECO's extraction and flat timing use the
  sign-off's capacitance corners (slow 1.12, fast 0.88 times the nominal
  extraction rules), which had been 12% light at the slow corner; the
  partition's -1.117 ns in the flow was -1.824 ns at sign-off for that
  reason alone (``runs/2026-12-20_cap_scale.rst``).
* The ECO's route: every signal wire is destroyed and the router follows
  the incremental global route's guides, where untouched nets keep their
  old global routes. On the partition's hold and transition ECO that
  routed clean in five passes and met hold (``runs/2026-12-20_idwt_eco.rst``).
* Every check of the top's sign-off has run on the screened route: all
  but the kit's DRC in one run, and the DRC in a run of its own (2 h 7 min
  at seven deck parts in parallel), which finds one error, a TopMetal1
  spacing (TM1.b) inside the router's short region; every other rule of
  the decks passes. Every miss is in ``signoff/pending``. Function,
  equivalence, structure, crossings, placement, grid, macros, parasitics,
  corners, constraints, power, static IR drop and port skew pass there;
  routing, slack, electrical, clock slew and antennas do not (see Open).
  The partition's own whole run was made again on its GDS of record and
  ends OPEN on slack, clocks and electrical with its DRC and LVS passing,
  so the top's levels check stays open with it
  (``runs/2026-12-21_top_screened_route.rst``).
* The top's route goes on in rounds from its own database
  (``TOP_CONTINUE_ROUNDS = 20 30 60``): the third round took the 11
  violations of the second to 2 shorts to ``VDD`` on Metal5 over the
  second pair's lower macro, and sign-off's layout checks on that
  layout find those 2 and nothing new (``runs/2026-12-21_top_eco.rst``).
* The ECO stage's own faults found at the top and fixed: it wrote its
  database after the final extraction, which drops the router's patch
  wires (the partition's ECO had 27,031 Metal2 area errors at sign-off
  for that reason), and the antenna repair left diodes it could not
  legalize on top of other cells (now removed after the route,
  ``flow/scripts/eco_diodes.tcl``). Long tree nets to a cluster of loads
  get repeaters in the ECO (``flow/scripts/clock_repeaters.tcl``): the
  three register clock pins over the slew limit hang on two such nets,
  1,100 um from their drivers.
* The partition's post-route ECO is its final stage (commit 7fe443d):
  transition, capacitance, setup and hold repaired on the extraction,
  every wire routed again on the incremental global route's guides, then
  an antenna repair-and-route loop in a session of its own
  (``flow/scripts/eco_antennas.tcl``), which took the ECO's 55 antenna
  nets to none in four rounds. On the second route that layout passes
  every check the second route passed, the kit's DRC and LVS included,
  meets hold, and takes setup from -1.824 to -1.292 ns and the slew pins
  from 523 to 142 (``runs/2026-12-20_idwt_eco.rst``); it is the
  partition's database of record, and its whole run with the record row
  renewed ends ``SIGNOFF OPEN`` (slack, clocks and electrical, each on the
  pending list).
* The top repairs transition, capacitance, setup and hold at global route
  (commit 7fe443d). It had been off while the global route overflowed by
  thousands; with the screen's 435 the repair on the tree of record took
  setup from -2.523 to -0.308 ns on the worst tenth of the endpoints, met
  hold with 24 buffers and repaired 407 nets' slew and capacitance in 50
  minutes (``runs/2026-12-21_top_grt_repair.rst``). A second probe from
  synthesis on the current flow, with the partition of record's views,
  came to the same setup (-0.329 ns, 417 overflows) but left one scan
  input of a bank wrapper 0.304 ns short of hold: the global route had
  taken the capture register's tree net 1.1 mm round the column (0.36 ns
  later than after the tree), and the repairer took its buffer back in
  every pass because the driver's slew grew. Endpoints the repair leaves
  failing now get delay cells in front of their own pin
  (``flow/scripts/hold_fallback.tcl``, commits 512cf79 and 0cdda62); in the
  stage on the same tree that endpoint met with two cells and hold was met
  (0.01 ns). The script's timed-path check was seen to stop a spoilt
  trial. ``make signoff``'s running call (6af7ba4) does not have it.
* ``make signoff`` goes on from the last stage that ended when it is
  called again: the finish, view and route-round stages keep marks, so a
  second call does not write new partition views, which would have made
  the top's synthesis and every stage after it run again.
* The project's own checks, each seen to fail on a spoilt input: flat
  timing across the hierarchy, scan shift simulation of every chain,
  four-state reset simulation (in CI), hold-buffer area and the outline's
  utilization and aspect. ``make signoff`` runs them after the flow and the
  sign-off command.

* ``make signoff`` has run to its end from a clean checkout (a fresh clone
  of 6af7ba4, three calls from one work folder): both levels rebuilt to
  GDS, the partition's views written one corner per session, the sign-off
  command run whole at both levels, and the own checks with their spoilt
  inputs. Its top is the first with routing, the kit's DRC and LVS clean,
  and is the top's layout of record (``build/flow/top_msig``); its
  partition is the partition of record. Both sign-off runs end on their
  listed misses (slack, clocks, electrical, antennas and levels), and the
  top's three failed checks there were the clone's pending rows for the
  screened route, which nothing fails any more
  (``runs/2026-12-21_make_signoff.rst``).

* The clock pins sit on the east edge just above the partition (commit
  955fb19, review rows F1 to F4): at the tree stage the partition's
  registers now switch 0.05 to 0.08 ns after the top's mean, where they
  were 1.4 ns late; the floorplan check and its spoilt copy pass and fail
  on the new pins (``runs/2026-12-22_top_placement_modes.rst``).
* The top is placed timing-driven at a density of 0.55. On the old RTL its
  global route after the tree left 111 overflows (the record's flow 377),
  all at two channels' west mouths; the routability mode gave 474 and
  -0.780 ns (same run record). With the channel nets cut (review J rows)
  the top of 132a6c0 routes globally with no overflow, reads -0.193 ns
  after the stage's repair, and its detailed route ends with no violation
  after nine passes in 33 minutes at 8 threads, where the record's took
  1 h 47 min and three more rounds (``runs/2026-12-22_top_channel_nets.rst``).
* The specification has a table of cells, flops, clock gates and area by
  unit at both levels (``make unit-table``), and ``make workload-full``
  measures the output rate on a whole 1920 x 1080 picture outside CI.
* The ECO's first extraction runs in a session of its own: in the ECO's
  session it dropped the router's patch wires from every net, which is why
  a route of the changed nets among kept wires had met hundreds of
  thousands of violations. With that fixed the changed-nets route on the
  rebuilt partition destroyed 2,499 nets' wires instead of 38,162 and its
  first pass ended at 8,712 violations, but it settles at 161 Metal2
  shorts beside the new cells, which three rounds of rip-up did not clear
  (``runs/2026-12-22_idwt_pipelined_rebuild.rst``). The post-route ECO
  that destroys only the changed nets' wires is therefore still open.
* The B stepping's sign-off configurations, on a configuration split into
  the locked limits and a project part shared by both steppings.

Open (each sign-off miss has its row in ``signoff/pending``):

* The top has no post-route repair. The top of record (``make signoff``'s)
  misses setup by 1.401 ns (385 endpoints, a ``sg13g2_nor3_2`` driving
  363 fF in the buffer's read path) and hold by 0.306 ns (a bank wrapper's
  write-mask pins), with 1,520 slew and 6 capacitance violations, 590
  antenna nets, clock slew 900 ps on 3 pins and a shift-mode port skew of
  1.234 ns. On the earlier screened route the ECO repaired its database on
  the extraction to setup -0.288 ns and hold met before its route, but
  neither of its routes ended within a session: every wire again began at
  102,824 violations, and the route of the changed nets among the kept
  wires reached 372,343 by 30% of its first pass
  (``runs/2026-12-21_top_eco.rst``). The top's tree net repeaters ride on
  the same ECO. This is the hold and transition ECO still to make.
* No layout on the committed RTL is signed off or adopted. The routed top
  of 132a6c0 has been through the sign-off command's timing and antenna
  checks only, on the partition's tree-stage views and with no post-route
  repair: setup -0.784 ns (45 endpoints, from the buffer's ``hold_q``
  through an arbiter), hold -0.078 ns, 405 slew pins, clock slew 154 ps
  on one pin, port skew met, 514 antenna nets, where the top of record
  read -1.401 ns, -0.306 ns, 1,520 pins, 900 ps, 1.234 ns and 590
  (``runs/2026-12-22_top_channel_nets.rst``); its routing check passes. The partition rebuilt on the new RTL reads -1.291 ns of setup after its
  ECO, because the ECO's route of every wire gives back its repair
  (+0.004 ns before that route), the even step's select ``use_stored``
  now limits, the reset's recovery into ``u_hlift`` fails by 0.325 ns, and
  the write FIFOs' gated trees reach 1.010 ns of port skew and 401 ps of
  clock slew (``runs/2026-12-22_idwt_pipelined_rebuild.rst``). The
  changed-nets route of the ECO is the fix for the first; the others need
  the RTL and tree changes that run record names.
* The top's antenna repair on the global route (``flow/scripts/grt_antennas.tcl``)
  put in 281 diodes, and 32 found no site; the repair then left the stage
  without its global route, which the hook makes again, losing the
  jumpers, so 546 of 657 antenna nets were still open on the new global
  route.
* The partition of record misses setup by 0.891 ns (31 endpoints, the
  vertical lift's odd step from ``stage3_high`` to the write store, 85
  cells with one ``sg13g2_xnor2_1`` driving 87 fF) and output setup by
  0.455 ns, with 78 slew pins; hold and recovery are met
  (``runs/2026-12-21_make_signoff.rst``). The ECO's repair wins about
  0.4 ns on the extraction and its route of every wire gives it back; a
  second ECO pass on the partition of record repaired to -0.529 ns and
  routed to -1.930 ns (``runs/2026-12-20_idwt_eco.rst``), so more passes
  are no way to close it. A route of the changed nets only, or a shorter
  path in the lift (an RTL change, which the freeze admits on this
  report), are the candidates. The path itself was 34 chained
  ``rebuffer*`` cells in a 34 um square (4.3 ns of it), strung by the
  global-route stage's repair and lengthened by the ECO's buffering pass;
  a step after the global route now takes each chain but its head out
  (``flow/scripts/grt_unchain.tcl``, commit b24e4f4), which on the
  record's tree took the stage from -0.825 ns (TNS -44.55 ns) to -0.710 ns
  (TNS -3.51 ns) with hold met, the worst endpoint then being the
  saturation flag ``ev_sat`` through the same odd step, whose launch
  register stands 520 um from the step's logic
  (``runs/2026-12-22_idwt_rebuffer_chains.rst``). The partition rebuilt
  with the step from a clean clone of ea1bbe8 read, in sign-off's whole
  run, setup -0.468 ns (``ev_sat``) but output setup -0.618 ns, 7 open
  nets and 2 antenna nets, so it is not the database of record (same run
  record).
* The partition's gated clock trees: port skew 0.512 ns on 2 registers
  and clock slew 274 ps on 70 pins at the typical corner on the partition
  of record (0.785 ns and 364 ps on the second route's ECO). The tree builder clusters no sinks on a
  net of 200 or fewer, so each entry clock (64 registers over the lanes)
  got an H-tree whose last buffers drive registers up to 650 um apart. A
  trial that copies each entry gate per group of eight registers before
  the tree took every clock pin under 150 ps and the farthest register
  from 0.306 to 0.249 ns of the mean at the tree stage, and routed to one
  violation, but it was not extracted within the session and is not in the
  flow (``runs/2026-12-20_idwt_gate_copies.rst``). Its review (rows G1 to
  G5) found setup after the tree 0.62 ns worse from the same placement, for
  a cause not yet found, and the shared enable nets far over the fanout
  limit.
* Timed against the B limits, the newest A layouts have 1,736
  (partition) and 3,299 (top) pins over 0.8 ns and 9 and 53 hold
  endpoints at 60 ps, so A's own flow must repair transition toward
  0.8 ns before B's ECO can fit in 1,500 cells
  (``runs/2026-12-22_b_limits_first_look.rst``). The B configurations add
  ``sdc/vdec_*_b.sdc`` to A's constraints for that.
* The plan's 10% throughput margin (2,583 against 2,750), the cell count
  against the estimate (89,844 after synthesis against 32,000 at the
  lowest lane count), and the B stepping's ECO.
* Mutant survivors within the bars (CI run on 10e1a4a): three flops without
  a reset that are loaded before they are read (``vdec_vlift`` stage-3
  valid, a write queue's idle flag, ``vdec_csin``'s input start flag), the
  count pass's mode flop, a round-robin pointer bit of a bank arbiter, which
  only changes the order of service, and a precinct macro's read enable
  stuck at 1. No test has been found that tells them apart. The top's tie
  of the vertical lane masks leaves the partition's constant assignments
  unobservable at the top (review row E8).

How to build and test
~~~~~~~~~~~~~~~~~~~~~

The test command, which CI runs, is::

    make test

It runs the model checks, the bench with coverage and mutants
(``signoff run signoff/vdec_top.toml --only lock,design,bench,coverage,mutants``),
the four-state reset simulation, the partition's flow through placement, ``signoff run --early`` on both
levels, and the floorplan check (once on the placed partition and once on a
spoilt copy, which must fail). ``.ci/run`` last ran whole on a fresh clone
of 99fcf5d with an empty HOME and passed (exit status 0, about 11 minutes);
later commits change only the README and run records. It needs the tools installed on the build
machine: the ``signoff`` command, which is the project's sign-off, Verilator,
Icarus Verilog, Yosys with ``read_slang``, OpenROAD with OpenROAD-flow-scripts
(``$FLOW_HOME``), KLayout, the IHP SG13G2 PDK (``$PDK_ROOT/ihp-sg13g2``) and
Python 3 with numpy and pytest.

Other targets: ``make cases`` regenerates the test cases from the model,
and ``flow/flow.mk`` holds the flow stages of both levels (``idwt-synth``
to ``idwt-final``, ``idwt-abstract``, ``top-synth`` to ``top-final``).
``make handoff STEPPING=A`` (or ``B``) writes the views that chip
integration takes (GDS, LEF, Liberty and SPEF per corner, netlist, the
modes' SDC and ``MANIFEST.sha256``) from that stepping's final top into
``build/handoff/A`` or ``B`` (``doc/integration.rst``), and ``make
handoff-bad`` shows ``scripts/handoff.sh`` failing on a results folder
without its netlist. Both have run only on the partition's final database
(``HANDOFF_LEVEL=vdec_idwt``), since no routed top database was at hand.
``make signoff`` rebuilds both levels from the committed sources to GDS,
runs ``signoff run`` at both levels and then the project's own checks
(``scripts/sim_checks.mk``, ``scripts/layout_checks.mk``), and writes a
summary to ``build/signoff/summary.txt``. It takes hours, so CI does not
run it.

Documents
~~~~~~~~~

* ``doc/specification.rst``: function, codestream syntax, buffer layout,
  transform schedule, units, resets, BIST
* ``doc/interface.rst``: ports, registers and access order
* ``doc/floorplan.rst``: outline, macro placement, pins, power grid,
  clocking and budgets
* ``doc/integration.rst``: the hand-off views, pins, supplies, clocks,
  port budgets, resets, scan and BIST for chip integration
* ``doc/design_review.rst``: the review table
* ``runs/``: the run table and the run records
* ``model/README.rst`` and ``tb/README.rst``: the model, the cases and the
  bench runs

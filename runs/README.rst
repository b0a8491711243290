Runs
====

One row for each flow run that decided something, newest last. Slack is the
worst over the slow and fast corners, in ns; at placement the clock is
ideal. Overflow is global-route overflow, DRC the router's count, and area
the standard-cell area in um2. A dash means the stage did not produce the
figure. Each record named in the last column gives the tool's lines, the
diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - level, commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - idwt, 385b58f
     - global placement, stopped (93% utilization)
     - -
     - -
     - -
     - -
     - -
     - 661,650 (synthesis)
     - ``2026-12-19_idwt_outline``
   * - idwt, 385b58f, resized outline
     - 3_4 resize
     - -5.57
     - -8,655
     - -0.62
     - -
     - -
     - 759,105
     - ``2026-12-19_idwt_outline``
   * - idwt, 385b58f, resized outline
     - 3_6 setup repair
     - -0.40
     - -127.6
     - -0.01
     - -
     - -
     - 770,737
     - ``2026-12-19_idwt_outline``
   * - idwt, final grid
     - clock tree with post-tree repair
     - -0.35
     - -19.0
     - +0.03
     - -
     - -
     - 1,451,633 with macros
     - ``2026-12-20_idwt_tree_repair``
   * - top, 5d6ee45
     - global placement (resize stopped after 25 min)
     - -357.5
     - -4.66e6
     - -0.62
     - -
     - -
     - 925,520
     - ``2026-12-20_top_first_placement``
   * - idwt, 3395456 (six lanes), outline 1,117.92 x 1,451.52
     - 3_6 setup and hold repair
     - -0.28
     - -0.69
     - -0.01
     - -
     - -
     - 635,189
     - ``2026-12-20_idwt_placement``
   * - idwt, 3395456
     - global route (stopped before detailed route)
     - -
     - -
     - -
     - 13,048
     - -
     - -
     - ``2026-12-20_idwt_full_pass``
   * - idwt, fcc29e8 (five lanes, line-0 hand-over)
     - clock tree with repair
     - -0.63
     - -4.3
     - +0.03
     - -
     - -
     - -
     - ``2026-12-20_idwt_full_pass``
   * - idwt, 05678cd (five lanes, BIST hold from a flop)
     - 3_6 setup and hold repair
     - -0.06
     - -0.34
     - -
     - -
     - -
     - 1,231,020 with macros
     - ``2026-12-20_final_placement``
   * - top, 3395456, core 3,158.40 x 2,105.46
     - 3_5 detailed placement (repair stopped)
     - -8.57
     - -9,296
     - -0.64
     - -
     - -
     - 1,147,740
     - ``2026-12-20_top_resize_repair``
   * - top, 5812599, partition views from 05678cd
     - 3_5 detailed placement (repair stopped)
     - -4.01
     - -1,385
     - -
     - -
     - -
     - 4,118,558 with macros
     - ``2026-12-20_final_placement``
   * - top, 04cfa19 (registered bank requests), partition beside the column
     - 3_5 detailed placement
     - -3.60
     - -1,863
     - -0.64
     - -
     - -
     - -
     - ``2026-12-20_top_placement_closed``
   * - top, 978f959 (partition in the corner), new partition view
     - 3_6 setup repair
     - -0.05
     - -0.52
     - -0.64 (left to the tree)
     - -
     - -
     - 1,211,843
     - ``2026-12-20_top_placement_closed``
   * - idwt, 978f959 flow (macros paired by word half)
     - global route, 30 rounds
     - -
     - -
     - -
     - 8,561
     - -
     - -
     - ``2026-12-20_idwt_routing_floorplan``
   * - idwt, corridor east of the stack
     - global route, 30 rounds
     - -
     - -
     - -
     - 22
     - -
     - -
     - ``2026-12-20_idwt_routing_floorplan``
   * - idwt, 9d9dc80 (readers 9 deep), corridor
     - 3_6 setup and hold repair
     - -0.02
     - -0.11
     - -0.01
     - -
     - -
     - 631,901
     - ``2026-12-20_idwt_routing_floorplan``
   * - top, column 150 um west, per-channel bank branches
     - clock tree with repair
     - -0.057
     - -0.4
     - +0.03 (3,202 buffers)
     - -
     - -
     - -
     - ``2026-12-20_top_tree``
   * - top, same
     - global route, 10 rounds
     - -
     - -
     - -
     - 68,683
     - -
     - -
     - ``2026-12-20_top_routing``
   * - idwt, 03f5ab9 (1.92 um gaps, setup passes)
     - clock tree with repair
     - +0.001
     - 0
     - +0.03 (795 buffers)
     - -
     - -
     - -
     - ``2026-12-20_idwt_route_repair``
   * - idwt, same
     - detailed route, then extraction (ECO stage's first figures)
     - -3.915
     - -589.75
     - -0.207
     - 0
     - 0
     - -
     - ``2026-12-20_idwt_route_repair``
   * - idwt, 6d33d5b (repair at global route)
     - global route with repair
     - -0.144
     - -
     - +0.03
     - 0
     - -
     - -
     - ``2026-12-20_idwt_route_repair``
   * - top, b7f4316 (column over the core's height)
     - global route, fifth round, after the tree (+0.002 ns, 3,015 hold buffers)
     - -
     - -
     - -
     - 32,693
     - -
     - -
     - ``2026-12-20_top_column_channels``
   * - top, 8a439ff (channel fences)
     - global route probe, fifth round, no tree
     - -
     - -
     - -
     - 31,953
     - -
     - -
     - ``2026-12-20_top_column_channels``
   * - top, a89f6d3 (FIFO pair in a corner, TopMetal1)
     - global route probe, fifth round, no tree
     - -
     - -
     - -
     - 5,237
     - -
     - -
     - ``2026-12-20_top_column_channels``
   * - top, 0b17481 (placed for wire length)
     - global route probe, tenth round, no tree
     - -4.78
     - -1,727
     - -
     - 649
     - -
     - -
     - ``2026-12-20_top_placement_timing``
   * - top, 0b17481
     - tree, then global route, tenth round (3,872 hold buffers)
     - -1.009
     - -39.9
     - -0.117
     - 1,435
     - -
     - -
     - ``2026-12-20_top_compact_tree``
   * - top, 8042d85 (repeaters on the partition's clock branch)
     - tree (2,679 hold buffers)
     - -0.452
     - -2.8
     - met
     - -
     - -
     - -
     - ``2026-12-20_top_compact_tree``
   * - idwt, 51000b8 (ECO, every net rerouted)
     - ECO detailed route clean in six passes, then DRT-0352 after antenna repair
     - -0.501
     - -6.7
     - met
     - -
     - 0
     - -
     - ``2026-12-20_idwt_eco``
   * - top, 8042d85 (full detailed route, no end iteration)
     - detailed route, stopped in the ninth pass
     - -
     - -
     - -
     - 1,163
     - 3,326 after eight passes
     - -
     - ``2026-12-20_top_full_route``
   * - top, 8042d85 (one-pass route), sign-off run on c32372b
     - whole sign-off run
     - -9.744
     - -1,421
     - -0.650
     - -
     - 27,033 (sign-off's count)
     - -
     - ``2026-12-20_signoff_top_one_pass``
   * - idwt, a24fb82 (hold ECO on the old guides, sign-off capacitance)
     - ECO detailed route clean in five passes, extracted
     - -2.741
     - -178.2
     - +0.007
     - -
     - 0
     - -
     - ``2026-12-20_idwt_eco``
   * - idwt, trial (clock gate copies, sign-off capacitance)
     - tree; global route with repair
     - -0.624; -1.285
     - -44.3; -
     - met
     - 0
     - -
     - -
     - ``2026-12-20_idwt_gate_copies``
   * - idwt, 18be7ee (hold ECO, new buffers sized on placement estimates)
     - ECO detailed route clean in six passes, extracted
     - -1.751
     - -146.2
     - -0.013
     - -
     - 0
     - -
     - ``2026-12-20_idwt_eco``
   * - idwt, a1de6e1 (ECO with setup in scope, sign-off capacitance)
     - ECO repaired on the extraction; detailed route to 3 violations,
       extracted
     - -0.807; -2.447
     - -11.3; -218.1
     - +0.030; +0.007
     - -
     - 3
     - -
     - ``2026-12-20_idwt_eco``
   * - top, 8042d85 placement (probe, no tree)
     - global route of the placed top
     - -
     - -
     - -
     - 694
     - -
     - -
     - ``2026-12-21_top_strip_screen``
   * - top, 5bb7ed4 (strip screen at 30%, probe, no tree)
     - global route of the placed top
     - -
     - -
     - -
     - 194
     - -
     - -
     - ``2026-12-21_top_strip_screen``
   * - top, 5bb7ed4 (strip screen), route continued on 23b2f55
     - tree; global route; detailed route and continuation, final GDS
     - -0.052 (tree)
     - -
     - met (tree)
     - 435
     - 99 after eleven passes, 33 after 20 more
     - 1,331,200 (sign-off)
     - ``2026-12-21_top_screened_route``
   * - top, same layout, sign-off run of this session
     - every check but DRC
     - -2.195
     - -239.3
     - -0.214
     - -
     - 34 (sign-off's count)
     - -
     - ``2026-12-21_top_screened_route``
   * - idwt, f034c95 (ECO, wires destroyed before the incremental route)
     - ECO repaired on the extraction; detailed route clean, extracted
     - -1.052; -1.636
     - -19.3; -78.7
     - +0.030; +0.011
     - -
     - 0
     - -
     - ``2026-12-20_idwt_eco``
   * - top, 5bb7ed4 + 23b2f55, DRC run of its own (8909c27)
     - sign-off's DRC on the screened route's GDS: one TM1.b error
     - -
     - -
     - -
     - -
     - 1 (kit's decks)
     - -
     - ``2026-12-21_top_screened_route``
   * - top, third route round (60 passes, 1a99f90)
     - route continued, finished to GDS, sign-off's layout checks
     - -2.195
     - -239.3
     - -0.214
     - -
     - 2
     - -
     - ``2026-12-21_top_eco``
   * - top, ECO, every wire routed again (57b7650)
     - ECO repaired on the extraction; first route passes, stopped
     - -0.288 (before route)
     - -0.56
     - +0.030
     - -
     - 102,824 after pass 0
     - -
     - ``2026-12-21_top_eco``
   * - top, ECO, kept wires (205bf54)
     - ECO repaired; first route pass, stopped at 30%
     - -0.288 (before route)
     - -0.56
     - +0.030
     - -
     - 372,343 at 30%
     - -
     - ``2026-12-21_top_eco``
   * - idwt, f034c95 ECO, whole sign-off run (22b21a7)
     - sign-off on the ECO's GDS
     - -1.636
     - -74.96
     - +0.021
     - -
     - 27,031 M2.d (patches lost)
     - -
     - ``2026-12-20_idwt_eco``
   * - idwt, ECO on the fixed script (205bf54), whole sign-off run
     - sign-off on the ECO's GDS
     - -1.301
     - -69.52
     - +0.016
     - -
     - 0 (55 antenna nets)
     - -
     - ``2026-12-20_idwt_eco``
   * - idwt, same ECO with the antenna loop (7fe443d), whole sign-off run
     - sign-off on the GDS; database of record
     - -1.292
     - -70.03
     - +0.017
     - -
     - 0 (0 antenna nets)
     - 717,020
     - ``2026-12-20_idwt_eco``
   * - top, repair at global route, on the tree of 5bb7ed4 (7fe443d)
     - global route with repair, estimates
     - -0.308
     - -267.5
     - +0.030
     - 435 (before the repair)
     - -
     - -
     - ``2026-12-21_top_grt_repair``
   * - idwt, make signoff first call, clean clone (0e64799)
     - detailed route, stopped in pass 23
     - -0.107 (after the tree)
     - -
     - -
     - 124
     - 302
     - -
     - ``2026-12-21_make_signoff``
   * - idwt, 120 um channels, probe (6af7ba4)
     - global route without repair
     - -0.329 (after the tree)
     - -
     - -
     - 0
     - -
     - -
     - ``2026-12-21_make_signoff``
   * - top, second probe from synthesis, partition ECO views (a3a105d)
     - global route with repair, estimates
     - -0.329
     - -266.8
     - -0.304 (one scan input)
     - 417
     - -
     - -
     - ``2026-12-21_top_grt_repair``
   * - top, the same tree with the hold fallback (0cdda62)
     - global route with repair and fallback, estimates
     - -0.270
     - -265.1
     - +0.01
     - 417
     - -
     - -
     - ``2026-12-21_top_grt_repair``
   * - idwt, make signoff second call, clean clone (6af7ba4)
     - sign-off whole run (record run on main, 0cdda62)
     - -0.891
     - -14.04
     - +0.002
     - 0
     - 0 (0 antenna nets)
     - 714,487
     - ``2026-12-21_make_signoff``
   * - top, make signoff second call, on that partition's views (6af7ba4)
     - global route with repair, estimates
     - -0.130
     - -264.6
     - +0.030
     - 377
     - -
     - -
     - ``2026-12-21_make_signoff``
   * - idwt, second ECO pass on the partition of record (194fa76)
     - ECO route, flow's extraction (not adopted)
     - -1.930
     - -55.52
     - +0.023
     - -
     - 0
     - -
     - ``2026-12-20_idwt_eco``
   * - idwt, stage replayed on the partition of record's tree, 4 threads
     - global route with repair, estimates
     - -0.825
     - -44.55
     - +0.020
     - 0
     - -
     - -
     - ``2026-12-22_idwt_rebuffer_chains``
   * - idwt, same, then chained rebuffer cells out behind each chain's head (b24e4f4)
     - global route again, sizing and hold repair, estimates
     - -0.710
     - -3.51
     - +0.030
     - 0
     - -
     - -
     - ``2026-12-22_idwt_rebuffer_chains``
   * - top, timing-driven placement at 0.55, east clock pins, partition tree views (955fb19)
     - global route with repair and fallback, estimates
     - -0.143
     - -228.8
     - +0.030
     - 111
     - -
     - -
     - ``2026-12-22_top_placement_modes``
   * - top, the same with the routability mode at 0.62 (955fb19, not adopted)
     - global route with repair and fallback, estimates
     - -0.780
     - -258.8
     - -0.334
     - 474
     - -
     - -
     - ``2026-12-22_top_placement_modes``
   * - idwt, pipelined odd step, clean clone (d65491e)
     - sign-off whole run after the ECO's route of every wire (not adopted)
     - -1.291
     - -26.44
     - -0.068
     - 0
     - 0 (0 antenna nets)
     - 749,150
     - ``2026-12-22_idwt_pipelined_rebuild``
   * - top, channel nets, timing-driven at 0.55, east clock pins (132a6c0)
     - global route with repair, fallback and antenna repair, estimates
     - -0.193
     - -242.6
     - +0.000
     - 0
     - -
     - -
     - ``2026-12-22_top_channel_nets``
   * - idwt, register copies and reset pipeline, slew toward 0.8 ns, clean clone (df7d4d0, in make signoff of f2ad133)
     - sign-off whole run after the ECO's route of every wire (partition of record)
     - -0.974
     - -4.54
     - -0.011
     - 0
     - 0 (0 antenna nets)
     - 760,036
     - ``2026-12-23_idwt_reset_pipeline``
   * - idwt B ECO on the d65491e partition, changed nets and neighbours at 1 um (flow of 59b7562 with the neighbour option)
     - ECO route stopped after 13 passes
     - +0.005 (repaired)
     - 0.00
     - +0.030 (repaired)
     - -
     - 326
     - -
     - ``2026-12-23_changed_nets_eco``
   * - top, make signoff of f2ad133 on the partition of record's views, no post-route repair
     - sign-off whole run (DRC and LVS pass)
     - -0.443
     - -3.13
     - -0.055
     - 0
     - 0 (129 antenna nets)
     - 1,216,600
     - ``2026-12-23_make_signoff_ab``
   * - idwt B ECO on the partition of record (every wire along the guides, cells locked)
     - sign-off whole run
     - -0.161
     - -0.29
     - +0.012 (60 ps)
     - 0
     - 0 (1 antenna net)
     - 764,460
     - ``2026-12-23_make_signoff_ab``
   * - idwt, tree buffers and their parents moved (1b82633, from its own synthesis)
     - global route, then the unchain step's fresh global route; stopped before the detailed route
     - -0.168 (-1.169 after unchain)
     - -48.1
     - -0.013 (871 endpoints before repair)
     - 428 (2,178 after unchain)
     - -
     - -
     - ``2026-12-23_tree_layers_diodes``
   * - idwt, leaf buffers moved, clocks on Metal4-Metal5 (7b09545, placement of the run above)
     - route of 30 passes (105 left), ECO: repaired to +0.014, its route of every wire left 30
     - -1.121 (after the ECO)
     - -6.59
     - -0.079
     - 163
     - 30
     - -
     - ``2026-12-23_tree_layers_diodes``
   * - top, tree buffers, clocks on Metal4-Metal5, repair over every endpoint, own diodes (0dfa11f, on the partition of record's views)
     - sign-off whole run (DRC, LVS, routing pass)
     - -0.534
     - -4.76
     - -0.175
     - 21
     - 0 (9 antenna nets)
     - 1,221,946
     - ``2026-12-23_tree_layers_diodes``
   * - idwt, the same partition after its ECO and antenna loop
     - sign-off whole run (FAIL: routing, LVS)
     - -1.150
     - -7.53
     - -0.045
     - 163
     - 8 shorts (0 antenna nets)
     - -
     - ``2026-12-23_tree_layers_diodes``
   * - idwt, 1f14162 sources, tree as built, clocks on every layer (6 threads)
     - global route with its repair, stopped
     - -0.478
     - -4.0
     - -0.845
     - 160
     - -
     - -
     - ``2026-12-24_rebuild_after_mends``
   * - idwt, the same with the leaf buffers moved to their loads
     - global route with its repair
     - -0.238
     - -0.7
     - -0.058
     - 150
     - -
     - -
     - ``2026-12-24_rebuild_after_mends``
   * - idwt, the same, rebuffer-chain step (29 cells), fresh global route
     - before the step's own repair, stopped
     - -1.054
     - -12.55
     - -0.669
     - -
     - -
     - -
     - ``2026-12-24_rebuild_after_mends``
   * - idwt, the same, from the stage's own global route
     - detailed route, stopped after pass 14
     - -
     - -
     - -
     - 150
     - 567
     - -
     - ``2026-12-24_rebuild_after_mends``
   * - top, 35fdbdb, on that partition's global-route views (8 threads)
     - global route with repair over every endpoint
     - -0.144
     - -1.4
     - met (+0.030 margin)
     - 19
     - -
     - -
     - ``2026-12-24_rebuild_after_mends``
   * - top, the same run
     - detailed route of 10 passes, then a round of 20 (stopped)
     - -
     - -
     - -
     - 19
     - 42
     - -
     - ``2026-12-24_rebuild_after_mends``
   * - idwt, row-store channels 140 um (7199a96 settings, 6 threads)
     - global route with its repair, detailed route clean after pass 4
     - -0.157
     - -0.2
     - -0.256
     - 0
     - 0
     - -
     - ``2026-12-24_rebuild_after_mends``
   * - idwt, 7199a96
     - final and sign-off (ECO, antenna loop; channels 140 um)
     - -0.581
     - -5.398
     - -0.203
     - 0
     - 0
     - 761,634
     - ``2026-12-24_layouts_after_mends``
   * - top, 9f6d2e2
     - final and sign-off (continued route, antenna loop, clearing session)
     - -3.407
     - -20.33
     - -0.064
     - 19
     - 0
     - -
     - ``2026-12-24_layouts_after_mends``
   * - top, 9f6d2e2, post-route stage, first form (DEF read back)
     - hold-cell move, LEF by DEF, antenna loop, clearing session; sign-off stopped
     - -0.644
     - -9.86
     - -0.064
     - -
     - 14
     - -
     - ``2026-12-24_post_route_and_b``
   * - top, 9f6d2e2, post-route stage (e6361fc flow)
     - hold-cell move, LEF swap, router session, final and sign-off
     - -1.672
     - -12.56
     - -0.064
     - -
     - 0
     - -
     - ``2026-12-24_post_route_and_b``
   * - idwt B, 7199a96 partition (e6361fc flow, 8 threads)
     - ECO, route of every wire, antenna loop, final and sign-off
     - -0.195
     - -1.68
     - +0.011
     - -
     - 0
     - 765,131
     - ``2026-12-24_post_route_and_b``
   * - top B, on the post-route top (e6361fc flow, 5 threads)
     - ECO repaired; route of the changed nets, first pass, stopped
     - -0.227 (before route)
     - -3.36
     - +0.030
     - -
     - 62,867
     - -
     - ``2026-12-24_post_route_and_b``
   * - top B, on the post-route top (16d3b58 flow, 7 threads)
     - ECO; route of the changed nets without neighbours, eleven passes
       and two rounds of the named kept nets, stopped
     - -0.227 (before route)
     - -3.36
     - +0.030
     - -
     - 1,162 (rounds: 1,172, then 2,545 after two passes)
     - -
     - ``2026-12-25_shift_constraints_and_b_top``
   * - top B, on the post-route top (16d3b58 flow, 7 threads)
     - ECO; every wire routed again along the guides, eleven passes
     - -0.277 (after route)
     - -3.74
     - -0.022
     - -
     - 262
     - -
     - ``2026-12-25_shift_constraints_and_b_top``
   * - top B, continued (810c27f flow, 7 threads)
     - first chunk of ten continuation passes
     - -
     - -
     - -
     - -
     - 228
     - -
     - ``2026-12-25_shift_constraints_and_b_top``
   * - top A, post-route top of record (c48b93a sign-off files)
     - whole sign-off run with the new shift constraints: OPEN
     - -1.672
     - -12.56
     - -0.064
     - -
     - 0
     - -
     - ``2026-12-25_shift_constraints_and_b_top``
   * - idwt, 5eef580 sources, rebuilt (8 threads)
     - final and sign-off: the partition of record again (record row passes); stricter antenna check passes
     - -0.581
     - -
     - -0.203
     - 0
     - 0
     - 761,634
     - ``2026-12-26_block_diodes``
   * - top, block diodes (7fbd543 flow, 6 threads), partition's global-route views
     - global route (4,064 block diodes), ten route passes, 16 continuation passes, stopped
     - -
     - -
     - -
     - 108
     - 192
     - -
     - ``2026-12-26_block_diodes``
   * - top, block diodes mended (f62d43b flow, 6 threads), the same global route
     - ten route passes, ten continuation passes, antenna loop (454 to 9 nets); stricter check: 11 fingers over
     - -
     - -
     - -
     - 108
     - 468
     - -
     - ``2026-12-26_block_diodes``
   * - top, block diodes mended, post-route and final (920a7d2 flow, 6 threads)
     - whole sign-off run: OPEN, record renewed (routing, DRC, LVS at the partition's north-west corner, each pending); stricter check: 15 fingers of 7 standard cells, none in the partition or an SRAM
     - -0.594
     - -6.865
     - -0.026
     - 108
     - 156
     - 1,264,400
     - ``2026-12-26_rebuilt_top_final``
   * - top, the same, corner's nets routed again (ECO, not kept)
     - six router passes, stopped
     - -
     - -
     - -
     - -
     - 263
     - -
     - ``2026-12-26_rebuilt_top_final``
   * - top, the same, corner's 115 cells moved out and their nets routed again (``TOP_CORNER = 1``, not kept)
     - whole sign-off run on the first step's GDS: FAIL (routing: 2 TopMetal1 spacing faults, which the second step cleared); LVS passes; detours of 4 to 5 mm
     - -9.910
     - -466.9
     - -
     - -
     - 2, then 0
     - -
     - ``2026-12-26_rebuilt_top_final``

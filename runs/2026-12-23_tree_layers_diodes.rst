Tree buffers by their loads, clocks on Metal4-Metal5, own antenna diodes
========================================================================

Three causes read from the layouts of record (make signoff run record)
were fixed in the flow and run: the partition's far leaf buffers, the
top's antenna repair after the route, and the top's global-route repair
that stopped on one endpoint. This record gives the probes, the trials
judged at the global route, and the runs to sign-off.

Causes
------

Partition clock slew. The 188 register clock pins at up to 1,120 ps
(typical corner, limit 150 ps) hang on tree nets whose buffer the tree
builder left on the row-store stack's west edge (x = 405 um) or above it
(y = 1,157 um), where its branch points fell on the macros: 141 tree nets
had their loads 250 to 830 um from their driver (a script over the final
database; for example ``u_vlift/u_write_low`` entry 3's leaf buffer at
(406, 1017) drove four registers at (999 to 1066, 839 to 862)). Some leaf
nets held two clusters, one each side of a macro.

Top antennas. ``repair_antennas`` after the route stops the tool (signal
11 in ``RepairAntennas::setDiodeLoc``). With the repair's debug output on
the top of record's routed database, it stopped on the second diode of its
second net (``b_bm[49]``, whose gates are four standard cells), so it is
not a block's pin.

Top setup at the global route. The stage's repair took a tenth of the
failing endpoints (31 of 316) and ended at -0.336 ns on ``u_idwt/scan_en``,
a scan control that both sign-off modes hold by case analysis; the routed
top then missed by 0.443 ns on endpoints outside that tenth, the worst a
``sg13g2_nor2_2`` driving 211 fF into a bank's ``wdata_q`` 764 um away.
Shift-mode hold on the codestream inputs (-0.055 ns) came from the flow
repairing with the functional budget alone (1.5 ns minimum input delay,
against shift mode's 0 ns).

Fixes
-----

* ``flow/scripts/clock_relocate.tcl``, after the tree at both levels
  (``VDEC_CLOCK_RELOCATE``): a tree net with a register among its loads
  whose loads spread over more than 150 um from their centre gets a second
  buffer of the same kind on the same input net, the loads split at the
  widest gap (up to three splits); then each leaf buffer whose loads lie
  within 250 um of their centre, and more than 150 um from it, moves to
  that centre. A buffer fed by a clock gate or the root stays. The number
  of buffers on every path is unchanged.
* Clock nets on Metal4 and Metal5 (``VDEC_CLOCK_LAYERS`` in
  ``pre_grt.tcl``), and the estimates' clock wire on those layers
  (``VDEC_CLOCK_WIRE_LAYER`` in ``layer_rc.tcl``): the platform's clock
  wire is 2.49 ohm a micron, near Metal2's 2.54; Metal4 and Metal5 have
  0.63 and 0.68.
* The partition's unchain step runs only for 20 chained rebuffer cells or
  more (``VDEC_UNCHAIN_MIN``), and neither level's ECO takes buffers back.
* Top: the global route's setup repair takes every failing endpoint
  (``TOP_GRT_TNS`` 100); a flow-only SDC (``sdc/vdec_top.flow.sdc``) takes
  setup from the scan controls out of the repair and gives the codestream
  inputs shift mode's minimum input delay.
* Top: the antenna loops after the route place their own diodes
  (``flow/scripts/own_diodes.tcl``): one ``sg13g2_antennanp`` beside each
  gate pin that the check names, every other cell locked while the
  legalizer places the diodes, then the nets' wires destroyed and guides
  added from the gate's global-route cell to the diode's, so that the
  router joins them.

Probes
------

Relocation on the partition of record's tree (4_cts, placement
estimates, slow corner, clock pins over 150 ps)::

    before                          193 pins, worst 416 ps
    moves only, spread 60 um         132 pins, worst 416 ps
    moves only, spread 250 um         55 pins, worst 389 ps
    splits and moves (3 rounds)        0 pins, worst 142 ps

Own diodes on the top of record's routed database (4 threads)::

    before    129 nets, 150 pins over a ratio
    round 1   150 diodes, 129 nets' wires destroyed, route 6 minutes, 0 violations
    after       6 nets

The first form, without destroying the nets' wires, left all 129: the
router keeps a net's wires in a new session and does not see a new pin.

Partition trials, judged at the global route
--------------------------------------------

Each from the same placement (stages 1 to 3 of a run at 1b82633, whose
partition sources equal HEAD's)::

    trial                                       overflow  setup    hold before / after repair
    record (d65491e, no relocation)                  43   -0.113   -1.501 (left)
    relocation, 3 rounds, clocks on Metal2-5        428   -0.168   871 endpoints, -0.847 / -0.013
      then unchain (fresh global route)            2178   -1.169   -0.054
    relocation, 3 rounds, clocks on Metal4-5        197   -0.140   395 endpoints, -1.016 / -0.228
    relocation, leaves only, clocks on Metal4-5     163   -0.078   279 endpoints / +0.020

With parents moved too, a parent drove its moved child over 1 to 2 mm
with no buffer between: on the global route a gated tree's first buffer
took 0.96 ns of wire delay at the fast corner, and a clock gate
(``sg13g2_slgcp_1``) drove 0.16 pF at 1.02 ns of slew. The last trial is
the flow's.

Top trial, to sign-off
----------------------

The top of 0dfa11f (``make top-route top-final`` at 8 threads, from the
synthesis and placement of the same run at 8f6fd70, whose top sources
differ only in the files named above; on the partition of record's
views), with relocation, clocks on Metal4-Metal5, the global route's
repair over every endpoint, the flow-only SDC and the own diodes::

    tree           15 leaf splits, 1 leaf moved (the top's parents moved
                   too, 163 of them, in a first start that was stopped)
    global route   overflow 21, setup -0.490 ns after repair (12 endpoints,
                   u_unpack/u_data pkt_trunc), hold +0.030 ns; antenna repair
                   stopped on 2 diodes (DPL-0036), route made again, 504 nets left
    detailed route 45,651 / 21,874 / 20,342 / 976 / 104 / 16 / 0 violations
                   in 7 passes, 36 minutes (the top of record needed 19)
    antenna loop   473 nets: 527 diodes, route clean; 22 nets: 25 diodes;
                   10 nets: 11 diodes; 9 nets left

``signoff run signoff/vdec_top.toml`` (6 jobs, about 50 minutes)::

    SIGNOFF OPEN vdec_top (not signed off): 26 passed; open: antenna, slack, clocks, electrical, levels

against the top of record (f2ad133):

.. list-table::
   :header-rows: 1

   * - check
     - top of record
     - trial
   * - setup, slow
     - -0.443 ns, 20 endpoints
     - -0.534 ns, 27 (word_last to pkt_trunc in u_unpack/u_data)
   * - hold, func
     - -0.031 ns fast
     - -0.153 ns slow (a bank's wdata_q into its macro), -0.175 ns fast, 82 endpoints
   * - hold, shift
     - -0.055 ns fast (cs_data), output hold -0.020 ns
     - cs_data met; output hold -0.180 ns (s_axil_rvalid)
   * - clock slew, typical
     - 237 ps on 2 pins
     - met
   * - port skew
     - met
     - 0.912 ns on 1 of 388 port registers (u_bist/b_din[32])
   * - slew pins, slow
     - 61
     - 72 (worst a bank macro's A_BM[39] at 2.806 ns, limit 0.595)
   * - capacitance
     - met
     - 4 pins (worst 329.7 fF on a hold fallback cell, limit 300)
   * - antenna nets
     - 129
     - 9
   * - DRC, LVS, routing
     - pass
     - pass
   * - power, IR drop
     - 172.04 mW
     - 172.2 mW, 0.214% on VDD

Read from the reports: the bank's macro clock branch arrives 0.25 ns after
the launching register (3.379 against 3.123 ns at the slow corner), where
the branch should lead it; the tree builder's branch tap was already 0.73 ns
short of its target lead after the tree (macros at 2.55 ns for a target of
1.82), as it was on the top of record, and the global route's hold repair
met hold on the global route's clock estimate, which the routed clock on
Metal4-Metal5 did not keep. Port skew: ``clkbuf_8_130_0_clk_regs`` drives
0.51 pF and its leaf buffer takes 0.90 ns of wire delay, since a clock
net on Metal4-Metal5 alone finds no vertical Metal4 over the bank column
and goes round it. Setup: ``u_unpack/u_data`` stands in two clusters, about
4,000 cells beside the count store in the west and 1,617 beside the bank
column's write queues in the north-east (its packet, sequencer and word
registers), and the word_last to pkt_trunc path crosses between them
through six repeaters on 250 to 420 fF nets; the repair over every
endpoint did not shorten it.

The bank column's macro branches miss their lead on both tops, and that is
where the hold misses sit: with taps held within 400 um of the pins
(``sram_clock_branches.tcl``), the four column branches reach the macros
at 3.05 to 3.64 ns for a target of 2.36 ns on the top of record (0.7 to
1.3 ns late, COLUMN_CLOCK_LEAD 1.2), and at 2.55 to 3.02 ns for 1.82 on
the trial. A trunk from an earlier point of the tree, with its own delay
to reach the target, is the next step; it is not written yet.

So the top goes back to clock nets on every layer (80fd910). The own
diodes stay at both steppings' antenna loops; relocation and the
global-route repair over every endpoint stay. The top of record is still
f2ad133's; this top is not recorded (no ``--record``).

Partition trial, to sign-off
----------------------------

The partition of the last trial above (leaves moved, clocks on
Metal4-Metal5, 7b09545, with the ECO's setup passes of f0d4bb9
(no buffer removal)): the route stopped at its 30 passes with 105
violations, the ECO repaired the extraction to +0.014 ns and hold
+0.030 ns, its route of every wire ended at -1.121 ns and 30 violations,
and the antenna loop took the antenna nets to 0 with 47 router
violations left. ``signoff run signoff/vdec_idwt.toml`` (6 jobs)::

    SIGNOFF FAIL vdec_idwt (not signed off): 23 passed; failed: routing, lvs, record; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - partition of record
     - trial
   * - clock slew, typical
     - 1,120 ps on 188 pins
     - 156.6 ps on 2 pins (bist_din_q of row-store macro 0)
   * - port skew, slow
     - 0.575 ns, 4 registers
     - 0.976 ns, 69 registers (u_vlift/u_write_low/head[24])
   * - setup, slow
     - -0.974 ns, 11 endpoints
     - -1.150 ns, 36 (u_rowstore/pair_q[1] to u_vlift/stage3_even[21])
   * - hold
     - -0.011 ns slow
     - -0.045 ns fast (bist_addr[1])
   * - routing, LVS
     - pass
     - 8 shorts to VDD/VSS on Metal4 and Via4 at row-store macro 3's pin
       edge (y = 927 to 967 um), one LVS short
   * - fanout
     - met
     - 2 tree nets at 10 (limit 8): the split's clone loads its parent net

So moving the leaves mends the clock slew at sign-off, but the trial is
worse on everything else: the moved buffers and the split clones crowd the
channels (163 overflows against 43) and the pin edge of macro 3, and the
gated trees' arrivals spread further (port skew). The split now leaves a
parent net with eight loads alone. The partition of record stays
d65491e's; the partition's settings (relocation, clock layers) stay in
the flow for the next trial, which must keep the moved buffers out of
the channels' mouths and balance the gated trees after the moves.

Not run
-------

The B stepping on either trial, the own checks (flat timing, scan shift,
hold area, outline) on them, and a top on the trial partition. A second
top at 80fd910 (clock nets on every layer) was started from the same
placement and was in its detailed route when this record was written;
its global route had 2 overflows.

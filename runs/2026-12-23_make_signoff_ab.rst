make signoff of both steppings
==============================

``make signoff`` now builds the A stepping at both levels, then the B
stepping's ECO on A's final databases, and runs the sign-off command on
all four configurations and the own checks on both steppings. It ran in a
clean clone whose partition stages were built from df7d4d0 on
(partition reset pipeline run record) and whose top and B stages ran at
f2ad133, 8 threads for the flows (3 for the B partition beside the top),
from one work folder.

How the run went
----------------

The first call (f2ad133) found the partition's stages done, ran its
sign-off beside the top's flow and the B partition's ECO, and routed the
top: global route with no overflow, 276 diodes from the global route's
antenna repair (one that could not be legalized removed), then 10 passes
(46,897 to 43 violations, 38 min) and one round of 20 (0 after nine). The
antenna loop after the route then stopped the tool::

    [INFO ANT-0002] Found 129 net violations.
    [INFO FLW-0790] ECO antenna round 1
    Signal 11 received
     2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
     3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, int, bool, ...

It stopped the same way when called again, so the top now goes on with the
router's database when the loop stops (91d12f3), and B's loop at the top
only checks (020ed4c). The B top's first ECO then stopped in its setup
passes, where the unchain pass removed 60 rebuffer cells and the
incremental global route found no segment at a merged net's pin
(GRT-0703); the top's ECO now takes no buffers back (6a580e3). The steps
after the stop were run again in the same work folder with the same
commands as ``scripts/signoff_all.sh`` (a driver script, not committed),
and the route rounds' resume, which had run two finished rounds again,
was fixed on the way (af47b8b).

Results
-------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup
     - hold
     - slew pins
     - antennas
   * - vdec_idwt (A)
     - OPEN (record renewed)
     - -0.974 ns, 11 endpoints
     - -0.011 ns, 4
     - 32 over 1.2 ns
     - 0 nets
   * - vdec_idwt_b
     - FAIL in the run (no pending rows or record row yet)
     - -0.161 ns, 3
     - met at 60 ps
     - 73 over 0.8 ns
     - 1 net
   * - vdec_top (A)
     - FAIL on the record row alone (renewed since); open slack, clocks,
       electrical, antenna, levels; DRC and LVS pass
     - -0.443 ns, 20
     - -0.031 ns fast, -0.055 ns shift
     - 61 over 1.2 ns
     - 129 nets
   * - vdec_top_b (part of the checks)
     - FAIL: routing (183 router violations), slack, electrical, clocks,
       antenna, the setup goal; frozen passes
     - -0.534 ns, 23
     - met in functional mode; -0.075 ns in shift mode
     - 212 over 0.8 ns
     - 173 nets

Partition, A and B
~~~~~~~~~~~~~~~~~~

A is the partition of the reset pipeline run record: setup -0.974 ns on
11 BIST mask inputs after the ECO's route of every wire, hold -0.011 ns,
32 pins over 1.2 ns, port skew 0.575 ns and 1,120 ps of clock slew at the
write FIFOs' gated entries; DRC, LVS, antennas and routing pass. Its
record row was renewed with ``--record`` (``SIGNOFF OPEN``).

B's ECO on it, with the B constraints::

    eco before:   setup -0.889 ns (TNS -4.05), hold -0.031 ns, slew violations 192
    eco sized:    setup -0.050 ns (TNS -0.08), hold -0.031 ns, slew violations 63
    eco repaired: setup 0.012 ns (TNS 0.00), hold 0.030 ns, slew violations 61
    eco edits: 313 cells new or resized, 0 removed, wires of 38988 nets destroyed
    eco after:    setup -0.162 ns (TNS -0.31), hold 0.011 ns, slew violations 74

Its route of every wire along the guides, with unchanged cells locked,
ended clean in nine passes (31,273 to 0), and the antenna loop ran its
five rounds with one net left. Sign-off counts 258 cells added, 55
resized and 40 moved (0.14% of the synthesized cells) and 23,445 nets
rerouted; the frozen check passes (ports, pins, pin order, outline, clock
tree, logic), and hold is met at 60 ps. Setup misses by 0.161 ns on 3
endpoints, 73 pins stay over 0.8 ns (the worst a row-store wrapper's
input at 1.851 ns, none of which the repair could mend on the
extraction), the A tree's clock misses stand, and one net breaks the
antenna ratio at a new hold buffer.

Top, A and B
~~~~~~~~~~~~

A's top routed clean and finished without a post-route repair. It reads
setup -0.443 ns on 20 endpoints (a read queue's ``head_key`` into a
bank's ``wdata_q``), where the earlier top of record read -1.401 ns on
385, and 61 pins over 1.2 ns where it had 1,520; the capacitance limit is
met, with ``CAP_MARGIN`` 40 putting buffers at the macros' data outputs.
Hold misses by 0.031 ns at the fast corner (a pair's ``bist_bm_q`` into
its macro) and by 0.055 ns in shift mode (``cs_data`` into the codestream
input flops, whose minimum input delay is 0 in shift mode). Clock slew is
over on 2 pins (237 ps), port skew is met in both modes, the kit's DRC
(55 minutes at 6 jobs, density not checked), LVS and routing pass, and
129 nets break the antenna ratio. Power is 172.04 mW with the partition
counted through its view, and hold repair is 1.84% of the top's cell area
(2.76% in the partition). The outline check reads 53.6% flat utilization
at an aspect of 1.500.

Flat timing over both levels now reads each level's netlist and nominal
SPEF as sign-off exported them from one final database, and finds no bare
net and no SPEF warning (the flow's own files had given 4,640 warnings)::

    scope mode corner    setup ns       TNS  fail   hold ns       TNS  fail   bare uncon
    flat func slow         -0.539    -4.278    24    -0.005    -0.009     3      0     0
    flat func fast          1.894     0.000     0    -0.031    -0.347    30      0     0
    flat shift slow        16.362     0.000     0    -0.031    -0.061     5      0     0
    flat shift fast        18.383     0.000     0    -0.054    -1.090    55      0     0

The flat setup miss lies inside the partition
(``u_idwt/u_vlift/stage3_even[17]`` to ``stage4_odd[26]``), which the
partition's own run does not show; it is not yet traced. Its first call
had stopped on the configurations' list of includes, fixed in c1867de and
run again. Scan shift, four-state reset, hold area and outline pass with
their spoilt inputs failing.

B's ECO on it, with the B constraints::

    eco before:   setup -0.443 ns (TNS -3.13), hold -0.094 ns, slew violations 1341
    eco sized:    setup -0.495 ns (TNS -3.24), hold -0.094 ns, slew violations 421
    eco repaired: setup -0.476 ns (TNS -4.80), hold 0.031 ns, slew violations 421
    eco edits: 854 cells new or resized, 0 removed, wires of 80113 nets destroyed

The top had 1,341 pins over 0.8 ns, against 3,299 on the earlier top and
1,500 added cells to mend them with, because the flow's transition target
applies to the repairs before the route and the top has none after it.

Its route of every wire (80,113 nets) along the guides, with unchanged
cells locked, took its ten passes from 55,861 to 183 violations in about
55 minutes on 8 threads, where A's own route had needed nineteen passes::

    eco after: setup -0.534 ns (TNS -6.14), hold 0.024 ns, slew violations 212

A run of part of the B checks (``--only`` size, placement, frozen,
parasitics, corners, slack, electrical, clocks, antenna, routing, goals)
reads 70 shorts and 46 spacing errors, setup -0.534 ns on 23 endpoints
(``u_unpack/u_data/word_last[2]`` to ``pkt_trunc[59]``), hold met at
60 ps at every corner in functional mode, and hold -0.075 ns in shift
mode on 30 endpoints (``cs_data`` into the codestream input flops) with
the output hold of ``s_axil_rvalid``, because the ECO repairs on the
functional constraints only. The frozen check passes. Sign-off counts
549 cells added, 305 resized and 155 moved (0.25%), and 46,159 nets
rerouted.

``make eco-cells`` on both levels::

    vdec_idwt: 39623 cells in A, 302 added, 0 removed, 55 resized, 40 moved (0.10% of A's cells)
    vdec_top: 79740 cells in A, 549 added, 0 removed, 305 resized, 155 moved (0.19% of A's cells)
      vdec_top added in u_pbuf: 289
      vdec_top added in (level): 176
      vdec_top added in u_unpack: 37
      vdec_top added in u_csin: 21
    cells added over both levels: 851 (at most 1500)

The project's count at the partition (302) is 44 above sign-off's (258);
the difference is not yet traced, and the antenna loop's diodes are one
candidate. Most of the top's new cells serve the
precinct buffer, chiefly hold delay on the bank macros' inputs, and few
the codestream inputs, whose 1.5 ns minimum input delay already gives them
hold room. Hold repair is 1.95% of the top's cell area and 3.22% of the
partition's in B.

Hand-off views
--------------

``make handoff STEPPING=A`` ran on A's top of record for the first time
(2 threads, about 9 minutes): one extraction, a SPEF per corner at
sign-off's capacitance scale, the abstract (466 pins) and a Liberty model
per corner (libraries ``vdec_top_slow``, ``_fast``, ``_typ``), the GDS,
the netlist and the SDC of both modes, 12 files and ``MANIFEST.sha256``
in ``build/handoff/A``.

What was not run
----------------

``make signoff`` did not run whole in one call: the top stopped in its
antenna loop and B's top in its setup passes, and the steps after each
stop were run again by hand with the same commands. B's top was judged by
part of the checks only (no DRC, LVS, power, IR drop, levels or record),
and its own checks other than the hold area and the ECO's cell count (flat
timing, scan shift and outline on B) were not run. B's partition and the
top of record were run whole. The continued route of B's top (20 more
passes) and the partition's flow with ``scan_mode`` held at 0 were not
run.

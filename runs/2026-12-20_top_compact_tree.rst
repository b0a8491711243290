Top tree on the compact placement, and the partition's clock branch
====================================================================

The top placed for wire length (top placement timing run record, commit
0b17481) went through the tree with the setup passes ``buffering unchain
sizing``. The registers' mean clock arrival fell from 4.19 to 3.24 ns at
the slow corner, and the unchain pass took back 176 chained rebuffer cells::

    final |   0 |  449 |  300 | 0 | 186 | +0.1% | -1.009 | -240.1 | -45.7 | 212 | u_pbuf/g_write_queue\[3\].u_queue/entry\[105\]$_DFFE_PN0P_/D
    unchain: 176 chained sg13g2_buf_1 rebuffer cells
    [INFO RSZ-0046] Found 1879 endpoints with hold violations.
    final |   0 | 3872 |      0 | +1.4% | -0.117 | -0.117 | u_idwt/scan_in[1]

Global route then ended its ten rounds with 1,435 overflows (29.85% of the
resources), against 2,458 on the inflated placement.

The partition's clock
---------------------

Every failing setup path starts at a partition output. The worst one::

    0.700 ^ macro_clock_partition_head/X (sg13g2_buf_16)
    2.722 ^ macro_clock_partition_leaf_0/X (sg13g2_buf_8)
    2.732 ^ u_idwt/clk (vdec_idwt)
   11.236 ^ u_idwt/vl_wl_wdata[28] (vdec_idwt)
   11.884 ^ u_pbuf/g_write_queue[3].u_queue/entry[105]$_DFFE_PN0P_/D
            -1.021 slack (VIOLATED)

The partition's own tree takes 2.62 ns, so its pin should see the edge at
0.62 ns for its registers to switch with the top's. The branch tapped the
tree near the clock port on the west edge, and its single head buffer drove
3.9 mm to the partition's pin on its north edge, which alone took 2.0 ns.
The partition's registers were 2.1 ns behind the top's, which cost the
setup of its outputs and made most of the hold repair at its inputs.

Long macro branches now get ``sg13g2_buf_16`` repeaters about 400 um
apart (``flow/scripts/macro_clock_attach.tcl``, commit 8042d85). The tree
of the same placement then gave::

    Macro clock branch on net6107, head sg13g2_buf_16: macros at 2.059 to 2.059 ns, registers' mean 3.244 ns, target 0.624 ns (slow)
    final |   154 |   36 |  265 | 0 |  22 | +0.0% | -0.452 | -240.0 |  -2.8 |  18 | u_pbuf/g_write_queue\[3\].u_queue/entry\[105\]$_DFFE_PN0P_/D
    [INFO RSZ-0046] Found 1756 endpoints with hold violations.
    final |   0 | 2679 |      0 | +1.0% |  0.030 |  0.000 | u_pbuf/g_pair[0].u_pair/u_sram_b/u_macro/A_BM[41]

============================  ============  ============
after the tree, slow corner   one buffer    repeaters
============================  ============  ============
partition pin arrival         2.587 ns      2.059 ns
setup WNS                     -1.009 ns     -0.452 ns
failing endpoints             134           18
hold WNS after repair         -0.117 ns     met
hold buffers                  3,872         2,679
============================  ============  ============

The target of 0.62 ns cannot be reached from the west edge: the repeater
chain alone takes about 1.5 ns over 3.9 mm, so the partition's registers
stay 1.4 ns behind the top's. The clock port on the east edge, just north
of the partition, would bring the pin within 0.5 mm of the port. That moves
a port of the interface plan and needs a review of its own, and it is open.
A shallower tree inside the partition would help as well.

Detailed routing
----------------

The detailed route was started on the first database (one buffer on the
branch), since the repeaters were found while its tree was being judged.
Its first pass took 40 minutes at 8 threads and left::

    [INFO DRT-0199]   Number of violations = 63690.
    Short     0   79  18603  126  7674   16  2712   56  5935  253  1178

(Metal1, Via1, Metal2 and so on up to TopMetal1), about as many as on the
inflated placement. Its second pass reached 57,121 at 40% after 13
minutes, so that route was stopped in favour of the database with the
repeaters.

The repeater database (8042d85) routed globally to 1,163 overflows after
ten rounds. Its detailed route was limited to three passes
(``DETAILED_ROUTE_END_ITERATION=2`` on the command line) so that a routed
database, however dirty, would come out within the session:

=====  ==========  ============
pass   violations  elapsed
=====  ==========  ============
0      61,010      32.6 min
1      34,877      27.2 min
2      32,591      26.7 min
=====  ==========  ============

The flow's antenna repair after the detailed route then inserted diodes
that the legalizer could not place::

    [INFO DPL-0035]  ANTENNA_2306
    [ERROR DPL-0036] Detailed placement failed.

and the stage wrote no database after 98 minutes. The top now skips that
repair (``SKIP_ANTENNA_REPAIR_POST_DRT = 1``). With that setting one pass
of the same database (``DETAILED_ROUTE_END_ITERATION=0``) wrote its
``5_route.odb`` with 61,010 violations, which only serves to try the later
stages. Finished to GDS, it gave the top's first extraction, and
``signoff run --only parasitics,slack`` passed the extraction items and
read::

    fail setup/func/slow_1p08V_125C: -9.7439 ns ... u_pbuf/g_read_queue[0].u_queue/head_key[0]$_DFFE_PN0P_/Q to u_pbuf/g_pair[1].u_pair/u_sram_a/core_wdata_q[32]$_DFF_PN0_/D; 1792 of 21053 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.59301 ns ... bist_din_q[31]$_DFF_PN0_/Q to ... core_wmask_q[31]$_DFF_PN0_/SCD; 306 of 21053 endpoints miss

Those figures come from a route with 61,010 violations, whose detours and
shorts the extraction reads as wire, so they say little about the design.
The top is not routed. At
about 27 minutes a pass and a slow fall after the second pass, its
detailed route needs either less overflow going in or many more passes
than a session leaves.

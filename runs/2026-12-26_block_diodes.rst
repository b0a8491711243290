Antenna diodes at the blocks' edges, the stricter antenna check, and a rebuild of A
===================================================================================

What was run
----------------

The work folders of the earlier layouts were lost with the machine, so A
was built again from the committed sources.

* Partition: ``make rtl-snapshot idwt-synth idwt-route idwt-final``
  (8 threads) from 5eef580's sources, ``make idwt-abstract``, ``signoff
  run signoff/vdec_idwt.toml`` (4 jobs) and ``make antenna-strict`` on
  its GDS (2 threads).
* Early views of the partition's global route (``make idwt-abstract
  IDWT_FOLDER=vdec_idwt_early IDWT_VIEW_SOURCE=5_1_grt``), on which the
  top was placed, given its tree and routed, as the top of record was.
* Top: ``make top-synth top-tree`` then ``make top-route-continue`` (6
  threads) with the block diodes of b1ee3a8 and 7fbd543 before the global
  route; ten route passes, then the first round of twenty continuation
  passes, stopped in its sixteenth pass.
* The stricter antenna check on a GDS written from the ten-pass route's
  database (``write_def``, then the flow's ``do-gds`` with the laid-out
  partition's GDS), 3 threads, and ``make antenna-strict-bad`` on the same
  GDS.
* The mend of f62d43b on the global route's database, in a session of its
  own (the step of ``flow/vdec_top/post_grt.tcl``), then ``make
  top-route-continue TOP_CONTINUE_ROUNDS=10 CLEAR_PASSES=5`` (6 threads)
  from it, through its antenna loop; its clearing session and the
  final stage were running when this record was written.
* The bench (``signoff run ... --only bench``) on the RTL as it stands and
  on a copy with the height check's mutant, and ``--only
  lock,design,bench,coverage,mutants`` (3 jobs) on the RTL as it stands.

Partition
---------

The rebuild gave the partition of record again: the detailed route's
passes were 20,712, 9,015, 8,270, ... 54 and 0, as before, and sign-off
reads the same figures, with the record row passing::

  PASS  record       17 of 17 items passed, 0 s
  figures: ... power_mw=42.09 ... setup_slack_ns=-0.58079 hold_slack_ns=-0.20293 ...
  SIGNOFF OPEN vdec_idwt (not signed off): 26 passed; open: slack, clocks, electrical

The stricter antenna check on its GDS (18.9 million shapes, 8.5 minutes at
2 threads)::

  antenna-strict: 0 items over their rule, 0 from the limit to 220 that stand

Block diodes
------------

Before the global route, ``flow/scripts/block_diodes.tcl`` put 4,064
diodes on the top's tree database::

  [INFO FLW-0861] Block diodes made: 3621 beside block inputs, 443 beside cells that vdec_idwt drive; 0 clock pins left out
  [INFO FLW-0864] Block diodes placed: 4064 of 4064; 1304 moved over 20 um, the farthest 150.0 um
                  (ANTENNA_BLOCK_2031 (u_pbuf/g_pair\[0\].u_pair/u_sram_b/u_macro/A_DIN[0]))

The 29 clock pins were left out although the line says 0: the SRAMs' clock
terminals are CLOCK in the database and were passed over before the count,
which 7fbd543 mends. On the placed database, before the tree, the same step
had moved none of them over 35 um. The global route's own antenna repair
then found 501 nets, put 206 diodes, stopped on DPL-0036 and routed the
stage again (429 nets left by its estimate), as on the earlier tops.

The global route left 108 overflows, where the top of record had 19. Of
the gcells its congestion report names, 43 lie in the 100 um square at the
partition's north-west corner and 22 just east of it along the partition's
north edge, most of them gcells of zero capacity inside the partition's
corner that nets were routed through::

  Horizontal congestion  capacity:27 usage:30 overflow:3   (1972.8, 1483.2)
  Horizontal congestion  capacity:0  usage:9  overflow:9   (1972.8, 1476.0)
  Vertical congestion    capacity:0  usage:7  overflow:7   (1980.0, 1468.8)

Ten route passes::

  50,754  25,126  23,087  1,742  418  309  262  220  219  216  215

199 of the 215 lie in the same 100 um square, shorts on Metal2 to Metal5
at x = 1,980 to 1,985 um and y = 1,483 to 1,507 um, just north of the
partition's corner, between nets that pass round it (the write and read
queues of the precinct buffer, partition inputs on the west edge driven
from the north). The first round of twenty continuation passes went 215,
215, 215, 212, 206, ... 192 and was stopped. The top of record had 28
shorts at the same corner after its antenna loop, which one clearing pass
took away; B's top route stood at 208 of 262 there.

Stricter antenna check on the ten-pass route
--------------------------------------------

The GDS from the ten-pass database has the block diodes and the global
route's diodes, but not the antenna loop that follows the route. The
check took about 30 minutes at 3 threads. Gate fingers over the limit of
200 (each finger counted once, on however many layers it fails), and
where they lie:

========================== =========== ================= ==========
GDS                        all         inside partition  in an SRAM
========================== =========== ================= ==========
as routed (4,270 diodes)   961         0                 30
top cell's diodes taken    1,203       40                44
out (the spoilt copy)
========================== =========== ================= ==========

Without the diodes the partition's gates fail up to 1,204 on Metal4::

  FAIL   Ant.b_Metal4       ratio   1204  cell vdec_top  gate (2616.62,1465.415;...)  vdec_idwt at (1974.72, 30.24)

and with them none does. The 30 fingers in an SRAM are behind six inputs of
bank ``u_pbuf/g_pair[3].u_pair/u_sram_a`` (``A_BM[30]``, ``A_BM[31]``,
``A_ADDR[6]``, ``A_ADDR[7]``, ``A_REN``, ``A_MEN``), ratios 390 to 465 on
Metal3 to Metal5, each on a net ``vdec_hold_fb_net_*``: the hold fallback
had put its delay cell in front of the pin, which took the pin onto a new
net and left the diode on the cell's input. The mend (f62d43b) calls the
step again after the global route's repairs, where it adds a diode only
for an input whose net has none and a sink whose net has none within
20 um. On this global route::

  [INFO FLW-0861] Block diodes made: 183 beside block inputs, 7 beside cells that vdec_idwt drive; 29 clock pins left out, 4308 pins whose net has a diode
  [INFO FLW-0864] Block diodes placed: 190 of 190; 95 moved over 20 um, the farthest 112.8 um
  [INFO FLW-0866] Block diodes after the repairs: 190 placed where a repair's cell had taken the pin

The 931 standard-cell fingers over their ratio are on the route before its
antenna loop, which repairs to ``check_antennas``; they were not traced
net by net.

The spoilt copy's run stopped in the listing, on a cell that the locator's
layout had lost (fixed in f62d43b), after klayout had written its report;
the listing above was made from that report with the fixed script.

Height check of the header parser
---------------------------------

With ``assign height_legal = !head_height[0] || head_height != 16'd0 &&
head_height <= 16'd2046;`` in ``rtl/vdec_hdr.sv`` every earlier case
passed, since none gave HEIGHT a value that the picture may not have. The
new cases ``err_height_odd`` (5) and ``err_height_tall`` (2048) put the
header's height into HEIGHT after a good picture. On the mutated copy::

  fail run/test=errors: BENCH FAIL test=errors case=err_height_odd cycle 20971: STATUS after the case: register 010 reads 00000000, expected 00000002

and on the RTL as it stands the bench passes, and so do coverage and
mutants (``PASS`` for lock, design, bench, coverage, mutants). A first form
that put the bad picture first could not be decoded by the bench: with
HEIGHT written again for the second picture, the STATUS poller cannot run
and the source waits for a last beat that an aborted picture never shows.

After the antenna loop
----------------------

The route from the mended global route (``TOP_CONTINUE_ROUNDS=10
CLEAR_PASSES=5``, 6 threads) went 50,844, 25,330, 22,775, 1,602, 539,
408, 323, 306, 303, 206 in its ten passes and to 156 in its round of ten
more, again at the partition's north-west corner. The route stage's own
check then found 454 antenna nets, which the antenna loop's three rounds
took to 27, 13 and 9 (526, 30 and 13 own diodes), while each round's
route left more router violations: 156, 312, 468.

A GDS written from the loop's database (``5_4_eco_antenna_drt.odb``, as
above; before the clearing session, the post-route stage and the final
stage), judged by the stricter check at 8 threads (26 minutes)::

  antenna-strict: 59 items over their rule, 82 from the limit to 220 that stand

The 59 items are 11 gate fingers of five standard cells, none inside the
partition or an SRAM::

  FAIL   Ant.b_Metal3       ratio    366    sg13g2_buf_4 at (1675.92, 1099.59)
  FAIL   Ant.b_TopMetal2    ratio    306    sg13g2_sdfrbpq_1 at (923.28, 1817.79)
  FAIL   Ant.b_Metal3       ratio    292    sg13g2_a21o_1 at (3044.40, 1802.67)
  FAIL   Ant.b_Metal3       ratio    255    sg13g2_buf_2 at (1671.12, 339.98)
  FAIL   Ant.b_Metal3       ratio    235    sg13g2_sdfrbpq_1 at (863.28, 1893.39)

Their nets were not traced; ``check_antennas`` still listed 9 nets after
the loop's last round.

Not run
-------

The rebuilt top's clearing session, post-route stage, final stage and
final GDS, the stricter check and sign-off on that GDS, flat timing, and
the B stepping on the new databases. The clearing session, the post-route
and final stages, the stricter check and sign-off ran afterwards
(``2026-12-26_rebuilt_top_final``).

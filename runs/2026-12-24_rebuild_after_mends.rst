Rebuild after the register, header and count mends
===================================================

The build folders of every earlier layout were lost with the machine, so
both levels of A were built again from the committed sources, with the
three RTL mends of the top (picture count across the event handshake,
``Lsgn`` in the precinct length, long count codes) and the top's
partition clock lead taken from the new partition. The RTL mends touch
only top modules, so the partition's sources are those of the layout of
record.

Partition
---------

Two partitions were placed, given trees and routed globally side by side
from 1f14162's partition sources, at 6 threads each: one with the tree as
the layout of record had it, and one with its leaf buffers split and
moved to their loads (``VDEC_CLOCK_RELOCATE``), both with clock nets on
every layer. The trial of the moved leaves had put its clocks on Metal4
and Metal5 alone, which left 163 overflows and 8 shorts at a macro's pin
edge.

=============================== ================ ================
global route, after its repair  tree as built    leaves moved
=============================== ================ ================
overflow (first route)          160              150
setup                           -0.478 ns        -0.238 ns
hold before its repair          -0.845 ns        -0.41 ns
hold after its repair           -0.845 ns        -0.058 ns
=============================== ================ ================

With the tree as built, hold repair stalled at the vertical write FIFO's
gated entries (``u_vlift/u_write_low/g_entry[1].value[25]`` SCD, -0.845
ns over 66 rounds), the pins whose clock slew was 1,120 ps on the
partition of record. The moved leaves removed that, so they were kept and
the other run was stopped.

The rebuffer-chain step after the global route (29 chained cells, above
its threshold of 20) routes the design globally again. On this partition
that route took setup from -0.238 to -1.054 ns and hold from -0.058 to
-0.669 ns before the step's own repair::

  grt unchain: 29 chained rebuffer cells behind a chain's head
  grt unchain unchained: setup -1.054 ns (TNS -12.55), hold -0.669 ns

so the step is now off (``IDWT_UNCHAIN``), and the route ran from the
stage's own database.

The partition's clock lead, measured on the kept partition's global route
(``make idwt-clock-lead IDWT_LEAD_STAGE=5_1_grt``, scan controls and
chains aside)::

  clock_lead 3.134 ns over 3385 port registers (1.253 to 4.023 ns), slow corner, global route estimate, 5_1_grt

The partition's detailed route did not converge within the session. Its
first global route had left 150 overflows (the partition of record had
43), and the route stood as follows (violations after each pass, 6
threads):

===== ====== ===== ====== ===== ====== ===== ======
pass  left   pass  left   pass  left   pass  left
===== ====== ===== ====== ===== ====== ===== ======
0     24,583 4     856    8     706    12    597
1     10,007 5     813    9     706    13    570
2     9,370  6     780    10    669    14    567
3     1,181  7     766    11    665    
===== ====== ===== ====== ===== ====== ===== ======

Pass 0 took 25 minutes, the passes from 3 to 14 three to five minutes,
and pass 15 over 20, so the route was stopped there. Of the 813
violations after pass 5, 715 were shorts or spacing errors between a
signal net and VDD or VSS on Metal4 (647 Metal4 shorts in all), mostly via
landings 0.29 um tall and wires one row high, between x = 400 and
1,100 um and y = 700 and 1,100 um. That is over row-store macros 1
(y = 584 to 804 um) and 3 (y = 924 to 1,144 um), whose own Metal4 supply
shapes run their whole height, and in the upper row-store channel between
them. The nets are ordinary signals: ``wire`` buffers of the repair, hold
cells, and tie cells into a row-store macro's BIST pins::

  violation type: Short
        srcs: net:net873 net:VDD
        bbox = (679.1000, 1088.0750) - (679.3000, 1091.7250) on Layer Metal4

The global route's congestion report puts its 1,331 congested GCells in
the same place, the upper channel and its mouths (y = 700 to 1,000 um).
The run with the tree as built had 160 overflows at its first global
route, so the moved leaves do not cause the congestion. The partition of
record (43 overflows, a clean route) had the same floorplan, so the
difference lies in this placement.

Wider row-store channels
------------------------

A third partition, with both row-store channels widened from 120 to
140 um (``flow/vdec_idwt/macros.tcl``, the stack 40 um taller, the north
band about 250 um), was built from synthesis to the global route and then
routed, at 6 threads. Its port registers' insertion delay at the global
route is 3.099 ns, within 0.035 ns of the 3.13 ns that the top aims at.

=============================== ================ ================
                                channels 120 um  channels 140 um
=============================== ================ ================
global-route overflow           150              0
setup after the stage's repair  -0.238 ns        -0.157 ns
hold after the stage's repair   -0.058 ns        -0.256 ns
detailed route, violations      567 after pass   0 after pass 4
                                14, stopped
=============================== ================ ================

::

  Total          1002119        396064           39.52%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 0.

The route passes were 20,712, 9,015, 8,270, 164 and 0. Hold after the
stage's repair stopped at a scan input of the vertical engine's previous
row (``u_vlift/previous[53]`` SCD, -0.256 ns against the 0.03 ns
margin), which the partition's ECO repairs on the extraction. The
channels are now 140 um. Not run on this partition: the ECO, the final
stage and sign-off.

Top
---

The top was built from 35fdbdb on the kept partition's global-route views
(``make idwt-abstract IDWT_VIEW_SOURCE=5_1_grt``), at 8 threads, since
the partition's final views did not yet exist. Its floorplan check on the
placed database passes (``make floorplan-top``), and the spoilt copy with
``bist_en`` on the south edge fails on that pin alone::

  ok   pins on their edges
  ok   16 chains of 683 to 1631 flops (level 684), 8204 scan flops here
  floorplan check: passed
  FAIL pin bist_en is not on the top edge
  floorplan-top-bad: the check failed on bist_en off its edge, as it should

At the tree, the macro branches::

  Macro clock branch on net42705, head sg13g2_buf_16: macros at 0.891 to 0.891 ns, registers' mean 3.703 ns, target 0.573 ns (slow)
  Macro clock branch on clknet_8_144_0_clk_regs, head sg13g2_buf_16: macros at 3.862 to 3.866 ns, registers' mean 3.710 ns, target 2.510 ns (slow)

The partition's branch hangs on the net after the ``clk`` port's buffer
(``wire42711``), the earliest tap the hook takes, so its pin sees the edge
0.32 ns later than the 3.13 ns lead asks. The bank column's branches miss
their lead by up to 1.35 ns, as on the earlier tops. After the tree's
repair, setup stood at -0.437 ns (``u_unpack/u_data/pkt_index[8]``, the
unit split between two clusters, as on the trial top) with 1,351 hold
buffers. At the global route, with repair over every failing endpoint,
setup stood at -0.144 ns (``u_idwt/scan_in[2]``), hold met with 181 more
buffers, 19 overflows and 238 diodes. The detailed route ended its ten
passes at 42 violations (47,702, 23,335, 21,237, 1,344, 314, 156, 142,
124, then 68 and 42), and its first round of 20 more passes still stood
at 42 when the session's runs stopped. The top was built on the 120 um
partition's views; the partition's outline and pins are the same at
140 um, so only its timing views change.

Not run
-------

The partition's ECO and final stage, the top's final stage and antenna
loop, sign-off of either level, B's ECO at either level, and the own
checks on the new layouts apart from the top's floorplan check. The layouts of record stay
those of make signoff at f2ad133, whose databases were lost with the
machine; they predate the RTL mends.

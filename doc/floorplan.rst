Sivash-VDEC floorplan
=====================

Sivash-VDEC is built at two levels. ``vdec_idwt``, the inverse wavelet
transform with its four row-store macros, is hardened first as a block of
1,214 x 1,452 um. ``vdec_top`` then places it like a macro beside the
precinct buffer, together with the eleven SRAMs of the front end and the
buffer. Both levels use the IHP SG13G2 cells and the kit's SRAMs, and both are
run by ORFS with the settings in ``flow/vdec_idwt`` and ``flow/vdec_top`` and
the shared hooks in ``flow/scripts``.

The picture below is the top as the data flows through it. Words enter on the
west edge, pass the codestream FIFO, the header parser, the unpacker and the
dequantizer in the west zone, and land in the precinct column. The partition
works on the column from the east, and the formatter in the north-east corner
sends the rows out on the east edge::

    north:  s_axil_*            bist_*
          +-------------------+----------+------------------------+
          | vdec_regs         |          | vdec_fmt               |
    west  |                   | A0  (R0) +------------------------+  east
    cs_*  | hdr, unpack,      | ch. 0    |                        |  m_axis_*
    clk   | dequant           | B0  (MX) |                        |
          |  FIFO high (R0)   | A1       |  vdec_idwt             |
          |  channel          | ch. 1    |  (R0, pins west and    |
          |  FIFO low  (MX)   | B1       |   north)               |
          |                   | A2 ...   |                        |
          | count store (MX)  | B3       |                        |
          +-------------------+----------+------------------------+
    south:  scan_*


Top outline
-----------

The top starts at a flat utilization of 53%: the synthesized cell area of
both levels plus every SRAM, over the top's core. The SRAMs are fixed by the
architecture:

================================== ===== ================ ============
macro                              count size (um)        area (um2)
================================== ===== ================ ============
RM_IHPSG13_1P_512x64 (precincts)   8     784.48 x 191.34  1,200,819
RM_IHPSG13_2P_256x32 (FIFO)        2     702.83 x 136.97  192,533
RM_IHPSG13_2P_512x32 (count store) 1     685.49 x 219.77  150,650
RM_IHPSG13_2P_512x32 (row store)   4     685.49 x 219.77  602,600
total                              15                     2,146,603
================================== ===== ================ ============

Before synthesis we counted about 32,000 cells (20,000 at the top, 12,000 in
the partition) at about 19.5 um2 each, or 624,000 um2. That gave a core of
``(2,146,603 + 624,000) / 0.53 = 5.23 mm2``, or 2,800 x 1,866 um at 1.5:1.

The first synthesis of both levels came out far larger, at 865,946 um2
of cells in the top and 661,650 um2 in the partition, and gave a core of
6.93 mm2. The partition has shrunk since. At commit 3395456 the top
synthesizes to 3,865,948 um2, which less its eleven SRAMs (1,544,003 um2)
and the partition's view (1,452,275 um2) leaves 869,671 um2 of cells. The
partition synthesizes to 1,111,176 um2, of which 508,576 um2 are cells
once its four row-store macros are taken off. The core is therefore
``(869,671 + 508,576 + 2,146,603) / 0.53 = 6.65 mm2``, and at 1.5:1 it is
``sqrt(6.65e6 / 1.5) = 2,106 um`` high. Rounded to whole rows (3.78 um) and
sites (0.48 um) the core is 3,158.40 x 2,105.46 um (6,580 sites by 557
rows, aspect 1.50010). A margin of 30.24 um on every side holds the supply
ring and the pins, so the die is 3,218.88 x 2,165.94 um.

``scripts/check_floorplan.tcl`` recomputes the flat utilization from both
synthesis reports on every placed top, and the core is sized again when it
leaves 53 +/- 3%. It reads the partition's report from the partition's own
run.


Top zones and macros
--------------------

Every macro is found by its master name and placed by
``flow/vdec_top/macros.tcl`` from the core and the macro sizes, never from
fixed coordinates. IHP SRAM pins all lie on the bottom edge, so a macro in
R0 has its pins facing south and one in MX facing north. No other
orientation is used. A facing pair is an MX macro below an R0 macro, with
their pins on either side of a shared channel.

The precinct column starts 850 um east of the core's west edge and spans
the core's height. It holds the eight precinct macros as four facing
pairs, half A the upper macro of each pair and half B the lower. Pairs sit
back to back with a 1.92 um gap, since each macro's NWell reaches its
outline and the kit wants 1.8 um between NWells (NW.b1). The channels take
the rest of the core's height, rounded down to whole rows::

    channel = (2,105.46 - 8 x 191.34 - 3 x 1.92) / 4 = 142.2 um -> 139.86 um (37 rows)
    column  = 8 x 191.34 + 4 x 139.86 + 3 x 1.92 = 2,095.9 um

which leaves 4.8 um above and below the column, inside the macros' 10 um
keep-out, so no row and no pin lies there. The instances are sorted by
name, and each consecutive pair (``u_sram_a`` then ``u_sram_b`` of a
``g_pair``) forms one facing pair, bank 0 at the north end.

Each channel carries 354 nets through its mouths: the request of each bank
(9 address bits, 64 data bits, 4 lane bits, three strobes and the BIST mask
select), the BIST bit mask that both banks share, and two 64-bit read
words. BIST reaches the banks through their request path, so the rest of
the BIST bus stays outside the channels (431 nets a channel before). A
139.86 um mouth has 333 tracks on each of Metal3 and Metal5. Each channel
is an exclusive fence (``channel_0`` to ``channel_3``) that holds only its
two macro wrappers, which now contain the request flops, the mask mux and
the read capture flops. Before they lost their BIST registers they came to
about 1,500 cells and 55,000 um2 in 94,000 um2 of rows. The synthesis of
commit 95d82a5 gives 228 cells a wrapper without the capture flops, so
the fences are now far from full. The arbiters, the pairs' write and BIST
muxes and the readers' read muxes stay outside, in the strip or the west
zone. Without the fences the placer put them into all four channels, and
their selects and grants crossed the macros between channels, where nothing below Metal5 runs north-south
(column channels run record). A buffer that a later step puts inside a
fence joins it before each legalization (``flow/scripts/fences.tcl``), so
the legalizer does not move clock or repair buffers out of the channel
whose cells they drive. The top is placed at a density of 0.55, and with
the BIST registers gone the wrappers fill only a small share of their
fences' rows.

The west zone holds the two FIFO macros as a facing pair in the south-west
corner across a 100 um channel, 40 um east of the west core edge, so that
the channel has a mouth at each end. The ``cs_*`` and reset pins lie on
the west edge between y = 10 and 520 um, level with the channel's west
mouth. The clock pins ``clk`` and ``axil_clk`` lie on the east edge 13 to
23 um above the partition, next to its clock pin. The header parser, the unpacker and the dequantizer are placed
freely east and north of them. The count store sits in the north-west
corner in R0, with its pins facing south towards the unpacker.
``vdec_regs`` settles in the north-west under the ``s_axil_*`` pins. The
AXI-Lite pins lie west of the column and the BIST pins east of it, and the
scan pins on the south edge between the column and the partition.

The east zone is 1,524 um wide. The partition is placed in R0 in the
south-east corner of the core, flush with its east and south edges, so
that its west pins face the column across a strip of about 310 um. The
strip holds the precinct buffer's client queues and arbiters, between the
partition's client pins and the east mouths of the bank channels. The
654 um left above the partition form the north-east corner, where
``vdec_fmt`` sits beside the ``m_axis_*`` pins and the partition's row
queue pins.

The partition first sat 20 um east of the column. That gap held no rows,
so every net between the partition's clients and the buffer went round
the north end of the partition, and the placer put the queues and the
arbiters there, up to 1,400 um from the banks they serve. The top's worst
slack before repair went from -3.60 to -2.73 ns when the partition moved
to the corner, and setup repair then closed to -0.06 ns (see the top
placement run record). The column then moved 150 um west, because the
strip must carry up to 800 nets along the column's height (the writers'
data and the read returns of all four channels), and the first global
route at a 160 um strip overflowed over the bank macros (see the top
routing run record).

Every macro has a 10 um keep-out (``MACRO_PLACE_HALO``) in which no row is
left, so the macro pins stay reachable and no cell sits under the macro's
edge.


Top placement and repair
------------------------

The top is placed for wire length, and the scan chains are stitched right
after global placement. Before the resize step,
``flow/vdec_top/pre_resize.tcl`` changes two things, without which the step
stalled (see the top resize run record).

Every signal net with more than 32 loads first gets a buffer tree from
``flow/scripts/fanout_trees.tcl``. The loads are split by recursive
bisection across the wider span into groups of at most 8, the cells' fanout
limit. Each group gets an ``sg13g2_buf_4`` at its centre, and the buffers
are grouped again level by level under ``sg13g2_buf_8`` until the root
drives 8 or fewer. A buffer whose centre falls into a macro's keep-out is
moved out over the nearest edge. Clock nets, and any net that reaches a
clock or latch gate pin, are left to the tree builder. For example, the
scan enable reaches 8,261 pins and gets 1,183 buffers in four levels.

The scan flops (``sg13g2_sdfrbp*``) are also marked dont_use during the
resize step, so it keeps their sizes. Every flop it resized changed a load
on the clock net, which is still unbuffered there, and the timer then
estimated that net again and recomputed the 16,800 vertices behind it
before the next net. Setup repair may size the flops later.

Setup repair runs without buffer removal (``SKIP_BUFFER_REMOVAL``), because
the estimate for removing one buffer walks the whole fanout cone of a tree
buffer. The resizer puts a few long-wire repeaters over the partition, up
to 470 um from the nearest row since the gap beside the column is all
keep-out, so detailed placement may move a cell 1,000 um across and 600 um
up (``DETAIL_PLACEMENT_ARGS``).

The flow SDC gives ``rst_n`` 0 ns, as it does the scan controls, and the
func mode sets it to half the period. With ``scan_mode`` free the flow
would otherwise time the port through the reset bypass of ``vdec_rstsync``
into every flop's recovery check, a path that only shift mode has.


Partition outline and macros
----------------------------

The four row-store macros form two facing pairs stacked 96 um from the
east core edge, with 140 um channels and a 1.92 um gap between the pairs. A word of the row store is spread over macros ``2 * (w & 1)``
and ``2 * (w & 1) + 1``, so macros 0 and 2 hold bits 31:0 of the even and
odd words and macros 1 and 3 bits 63:32. The lower channel takes macros 0
and 2 and the upper channel 1 and 3, so the read mux and the write data of
each half stay inside one channel. The 96 um corridor between the stack
and the east core edge holds no cells. Nothing crosses a macro below
Metal5, so without the corridor every net between the two channels and
the logic north of the stack had to leave by the channels' west mouths and
share the lane strip with the lifting lanes, and global routing overflowed
there and over the stack (see the partition routing run record).

The stack starts three rows (11.34 um) above the core's lower edge,
so that the bottom Metal1 rail does not run into the lower macro. The
stack is ``4 x 219.77 + 2 x 140 + 1.92 = 1,161.0 um`` high. The channels
were 70 um wide at first, like the top's, and global routing left 186
overflows at the two mouths of the upper channel, which made every
incremental route after repair run for over 20 minutes. At 100 um the
layout of record routed with none, but it was placed before the flow's
estimates took sign-off's capacitance scale; rebuilt with the scale, the
placement's repair added about 60 buffers and the global route left 124
overflows over the ends of the upper channel's macros, and the detailed
route kept about 300 shorts to the macros' supply pins after 22 passes.
At 120 um the same rebuild routed globally with none (make signoff run
record), but the rebuild after the RTL mends left 150 overflows in the
upper channel and its mouths and 567 shorts to the macros' supply shapes
after 15 detailed passes; at 140 um it routes globally with none (rebuild
run record). The lifting lanes sit west of the stack, next to the buffer
client pins, and a band of about 250 um north of the stack holds the control,
BIST and queue logic beside the north pins.

The outline is sized from the flow's synthesis at ``N_LANES`` = 6 (commit
3395456, see the lane-count run record): 27,980 cells and 508,576 um2 with
6,027 flops. The flow removes the 23,433 um2 of synthesis buffers, and the
scan swap adds 14.5 um2 a flop (87,500 um2), so about 572,600 um2 are placed.
At 62.5% that needs 916,200 um2 of free core. The macro stack with its
keep-outs blocks ``695.49 x 1,030.34 = 716,600 um2``, of which the two
channels give back 68,500 um2, so the core is 1.564 mm2. We kept the height
of the first outline, which the stack and a north band of 383 um set and
which leaves the client pins on the west edge about 2 um apart, and
narrowed the lane strip. The core was ``1,564,300 / 1,425.06 = 1,097.7 um``
wide, which rounds up to 2,287 sites. The corridor then added 200 sites
(96 um), so the core is 2,487 sites wide:

================ ======================== =========================================
item             size (um)                derivation
================ ======================== =========================================
die              1,213.92 x 1,451.52      core plus margins
core             1,193.76 x 1,425.06      x 10.08 to 1,203.84, y 11.34 to 1,436.40
macro stack      685.49 x 1,080.34        96 um from the east core edge, y from 22.68
corridor         96 x 1,080               east of the stack, no cells
lane strip       402 x 1,040              core west edge to the macros' keep-out
north band       1,098 x 383              above the stack's keep-out
free core        about 916,300 um2        strip, band and the two channels
================ ======================== =========================================

The floorplan stage then reports 578,359 um2 of cells after the scan swap,
63.1% of the free core. ORFS counts the macros in, and reports the same
floorplan as 75% utilization of the whole core.

The first outline, 1,266 x 1,452 um, was sized from the partition's first
RTL (commit 385b58f, 42,197 cells and 661,650 um2). The RTL has since lost
about a third of its cells.

The lower edge of the core is 11.34 um (three rows) from the die, because the
rows are laid on a 3.78 um grid from the die origin.


Pins
----

Pins are placed by ``flow/*/pins.tcl`` with ``place_pins`` on Metal2 (north
and south edges) and Metal3 (east and west edges), at least 0.96 um apart.

========= ========================================================== =========
level     pins                                                       edge
========= ========================================================== =========
top       ``cs_*``, ``clk``, ``axil_clk``, ``rst_n``, ``axil_rst_n`` west
top       ``m_axis_*``                                               east
top       ``s_axil_*`` (first 1,000 um from the west)                north
top       ``bist_*`` (the rest)                                      north
top       ``scan_*``                                                 south
partition ``hl_*``, ``vl_*`` (buffer clients)                        west
partition ``rq_*``, ``row_done*`` (last 150 um to the east)          north
partition everything else (control, BIST, scan, clock, reset)        north
========= ========================================================== =========

The west edge of the partition carries about 730 client pins over 1,452 um,
so they are about 2 um apart on average.


Partition port budgets
----------------------

The partition's SDC (``sdc/vdec_idwt.sdc``) gives each port the delay that
the top spends outside it, counted from the mean clock arrival. The far end
of every buffer client is a flop in the precinct buffer's queues, since every
signal at a client boundary is a flop output. At the slow corner a flop's
clock-to-output is about 0.5 ns, and a repeated Metal3/Metal4 route costs
about 0.4 ns a millimetre.

=================================== ======== ================================ ========== ========
ports                               edge     far end in the top floorplan     route (um) max (ns)
=================================== ======== ================================ ========== ========
``hl_*``, ``vl_*``                  west     queue flops in the column        1,700      3.0
``pq_*``, ``ret_*``, ``xp_*``,      north    buffer control in the column     2,000      3.3
``l1_done*``
``rq_*``, ``row_done*``             north    ``vdec_fmt`` and the buffer      2,000      3.3
``rst_n``                           north    reset synchronizer flop          2,500      2.5
``pic_width``, ``abort``,           north    parser, registers and BIST in    3,000      4.167
``ev_sat``, ``bist_*``, ``scan_*``           the west zone
=================================== ======== ================================ ========== ========

For a client input, 0.5 ns of clock-to-output and 1.7 mm of route make
1.2 ns, so the 3.0 ns budget leaves 1.8 ns for the top's clock skew to the
partition, the derates and detours around the column. A client output meets
the queue's registered input after the same route, so it gets the same
3.0 ns. The control and row ports travel further and get 3.3 ns. The core
reset leaves the top's ``vdec_rstsync`` flop and its scan bypass mux
(about 0.8 ns) and crosses 2.5 mm (1.0 ns), so 2.5 ns is enough and leaves
the partition's 6,600-flop reset tree 5 ns of recovery. The rest are
registered at both ends or quasi-static and take half the period. The scan
controls are the exception. The flow SDC times ``scan_en`` and
``scan_mode`` as static inputs (0 ns), and the func mode gives them half
the period, since they are constant in both sign-off modes (see the scan
controls run record). Every minimum is 0, so the partition's own hold
repair covers any early arrival.

In shift mode (``sdc/vdec_idwt.shift.sdc``) every port gets 10 ns of the
40 ns period, as at the top.


Power grid
----------

The top has a ring of 5 um on Metal5 (horizontal sides) and TopMetal1
(vertical sides), Metal1 rails, and TopMetal1 stripes of 2.2 um at a
75.6 um pitch across the whole core. The TopMetal1 stripes are the top's
supply pins. TopMetal2 is never used.

The SRAM supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright on
Metal4. ``VSS!`` and ``VDDARRAY!`` run nearly the full height, but
``VDD!`` only covers the stretch next to the pin edge, 38.825 um on the
precinct macros and 47.045 um on the two-port macros. A horizontal Metal5
strap of width w at a pitch p lands on every such pin, wherever the macro
sits, if ``p + w`` is no longer than the pin. At the top every SRAM gets
Metal5 straps of 2.2 um at a 30.24 um pitch in a macro grid
(``30.24 + 2.2 = 32.4 < 38.825``), and the straps join the TopMetal1
stripes above.

The partition routes signals and power on Metal1 to Metal5 only. It has
Metal1 rails, Metal4 stripes of 1.84 um at a 50.4 um pitch in its logic
area, and Metal5 straps of 2.2 um at a 40.32 um pitch over everything,
including its SRAMs (``40.32 + 2.2 = 42.5 < 47.045``). Here the logic
grid's own straps cross the SRAMs, and the macro grid only adds the vias to
their Metal4 pins, because straps of the macro grid's own would stop at the
macro's edge and stay cut off from the rest (see the grid run record). The
partition's supply pins are those Metal5 straps. At the top the TopMetal1
stripes cross them and are joined to them by a macro grid with only a
Metal5 to TopMetal1 connection.


Clock plan
----------

``clk`` enters on the west edge of the top. The partition takes it on its
north edge. ``axil_clk`` also enters on the west edge and only clocks
``vdec_regs`` and its synchronizers in the north-west, timed as ``clk``
divided by two.

The SRAMs' input hold is about 1.0 ns at the slow corner and 0.4 ns at the
fast one. Their clock pins are therefore taken off the register tree before
clock tree synthesis and hung on an early branch near the root, so that they
see the edge 0.6 to 0.8 ns before the registers at the slow corner. The
partition does this in two hooks. Before the tree,
``flow/scripts/macro_clock_detach.tcl`` disconnects every macro pin on the
clock net (the row store's 16 ``A_CLK``, ``B_CLK`` and BIST clock pins).
After the tree, ``flow/scripts/macro_clock_attach.tcl`` builds a branch of
one head buffer and one ``sg13g2_buf_8`` for each channel, which drives the
eight clock pins of its facing pair. It taps the branch onto the tree net
that brings the macros closest to ``MACRO_CLOCK_LEAD`` (0.65 ns) ahead of the
registers' mean arrival, measured at the slow corner, and then picks the
head buffer's size to trim the rest. On the first full run the registers'
mean arrival was 2.155 ns and the macros saw the edge at 1.436 to 1.497 ns.

The top uses the same hooks for its eleven SRAMs and the partition's clock
pin (29 pins), one branch for each zone (``flow/vdec_top/sram_clock_branches.tcl``).
The west zone's FIFO pair and count store lead by ``MACRO_CLOCK_LEAD``
(0.7 ns). Each bank channel of the column gets a branch of its own, tapped
within 400 um of its pins and aimed at ``COLUMN_CLOCK_LEAD`` (1.2 ns),
since the banks take their inputs from the request flops beside their
pins and their setup time is negative. The partition's pin is aimed at
``PARTITION_CLOCK_LEAD`` (3.13 ns), the partition's own insertion delay
to its port registers at the slow corner (``make idwt-clock-lead``), so
that its registers see the edge with the top's. The figure was measured
at the global route of the partition the top was first built on; the
partition of record measures 3.096 ns on its final extraction, 0.034 ns
less (layouts after the mends run record). The hook taps only nets of the
macros' own clock. The taps near the channels all lie late in the tree, so
only one channel leads by the full amount and hold repair makes up the
rest.

The clock ports sit on the east edge just north of the partition. A
branch whose tap lies more than 400 um from its pins gets
``sg13g2_buf_16`` repeaters about 400 um apart. On the tree of the top of
record the partition's pin sees the edge at 0.891 ns at the slow corner,
from the earliest tap (the net after the port's buffer), against a target
of 0.573 ns and a mean of 3.703 ns at the top's registers; with the
partition of record's 3.096 ns its port registers switch about 0.28 ns
after the top's (tree stage's estimate, rebuild run record). Reaching the target needs a tap on
the port's own net, which the hook does not take.

``axil_clk`` has a tree of its own, much shallower than ``clk``'s, and
the two are timed as one clock. ``flow/vdec_top/axil_balance.tcl`` puts
delay cells at the ``axil_clk`` port until the AXI registers' mean arrival
meets the core registers' at the slow corner (three
``sg13g2_dlygate4sd3_1``).

The tree builder is bound by the cells' fanout limit of 8, so it runs with
``CTS_CLUSTER_SIZE = 8`` and ``CTS_BUF_DISTANCE = 100``. Left to itself it
characterizes ``sg13g2_buf_16`` alone, and the 58 gated nets of 64 flops
then took 2,079 of them (94,000 um2), so the partition lists
``sg13g2_buf_4`` and ``sg13g2_buf_8`` in ``CTS_BUF_LIST``.

After the tree the port budgets are taken against the mean arrival of the
built tree, so the flow repairs timing only after ``POST_CTS_TCL`` has read
the SDC again with ``clock_tree_built`` set.


Scan
----

The top has 16 chains, and chains 0 to 3 pass through the partition on its
own four chains. Every flop is swapped for its scan twin
(``sg13g2_sdfrbp*``) right after the floorplan, before the power grid is
built. After global placement ``flow/scripts/scan_stitch.tcl`` orders the
flops of each clock in a serpentine over 60 um bands and cuts them into
chains, so neighbours in a chain sit close. The chains are filled to a
common length, the partition's chains counted in, and their lengths are
read from the partition's own run (``scan_chains.txt``). The plan was 16
chains of about 350 flops. The partition's 6,587 flops make each of its
chains 1,647 long, and the top's 8,239 flops fill the other twelve chains
to 686 or 687, so chains 0 to 3 set the shift time until the partition
gets more scan ports.

Where a chain passes from one clock to the other, an ``sg13g2_dllrq_1``
lockup latch with ``RESET_B`` tied high is put on the launching clock. No
chain ends on the first stage of a ``vdec_sync2`` or ``vdec_rstsync``
(``meta``). Clock gates are ``sg13g2_slgcp_1`` with ``SCE`` on ``scan_en``.


Routing layers
--------------

Signals use Metal2 to Metal5 at both levels. The partition keeps its power
on Metal5 and below, and the top adds only TopMetal1 for its ring and
stripes. The routing tracks follow the cells' grid (0.48 um across,
0.42 um up) on Metal1 to Metal5.

Every net of a row-store pair left its channel through the 70 um mouth on
the west side in the first outline, and the first global route of the partition overflowed
there and over the macros, where the gaps between the SRAM's Metal2 and
Metal4 obstructions look like free tracks. ``flow/scripts/pre_grt.tcl``
therefore lowers the partition's adjustments to 0.4 on Metal2 and 0.2 on
Metal3, and sets the capacity of Metal2 to Metal4 over each macro to zero,
all but an 8 um border that keeps the pin edge reachable.

Antennas at the blocks' edges
-----------------------------

The partition's abstract LEF has no antenna values, so ``check_antennas``
at the top sees neither the gates behind the partition's input pins nor
that the partition's output drivers join a top net only at the pin's own
layer. The SRAMs' LEFs have antenna values, but an SRAM's own wire takes up
to 41% of the limit. Before the top's global route,
``flow/scripts/block_diodes.tcl`` therefore puts one ``sg13g2_antennanp``
on the net of each signal input of every SRAM and of the partition, just
outside the block's 10 um halo beside the pin, and one beside each
standard cell that a partition output drives. The clock pins are left
out, since the tree's buffers drive them from Metal1 close by. Every other
cell stays locked while the diodes are legalized, so the placement and the
tree are unchanged. The global route's own antenna repair
(``flow/scripts/grt_antennas.tcl``) then works on what is left.

``make antenna-strict`` judges a GDS with the kit's antenna deck made
stricter at run time (``scripts/antenna_strict/antenna_strict.py``): a
diffusion, a driver's or a diode's, protects a gate on a layer only once
the metal up to that layer joins it, and the metal and gates inside the
SRAMs and the partition count. The kit's own deck counts any diffusion
that the finished net joins, so it passes a gate whose driver only a
higher metal reaches. Metal ratios up to 220 against the limit of 200 are
listed and stand. ``make antenna-strict-bad`` runs it on the same GDS with
the top cell's diodes taken out, which must fail on metal ratios, and CI
runs ``make antenna-strict-selftest`` on three small layouts: a gate on a
20 um2 Metal2 plate fails without a diffusion and with one that only
Metal3 joins (which the kit's deck passes), and passes with one joined on
Metal1.

A diode beside a sink protects its gate only where the router joins the
two below the layer that breaks the ratio. On the rebuilt top one sink of
a partition output (``vl_wh_wdata[18]``) has its diode and still fails
the stricter deck at 366 on Metal3, which ``check_antennas`` cannot see.


The partition's north-west corner
---------------------------------

The nets from the strip west of the partition to the cells north of it
run north in the empty halo along the partition's west edge and east in
the halo along its north edge, and they all turn at the partition's
north-west corner, where the cells beside the halo take tracks with their
own pins' wires. On the top rebuilt with the block diodes the global route
put wires into gcells that the partition's corner fills, and every one of
the router's 156 remaining violations stood at the corner. An ECO that
moved the corner's 115 cells out and routed their nets and the corner's
again (``flow/scripts/corner_reroute.tcl``, ``TOP_CORNER = 1``) cleared
them, but only by sending nets on detours of 4 to 5 mm, so it is off.
Global-route probes of the placement put two thirds of its overflow at
the corner with or without the block diodes, and more with the corner's
cells moved out, so the nets that pass the corner fill it. A fence that
kept the buffer's queues in the strip (``VDEC_QUEUE_FENCE``, off) raised
the nets past the corner from 149 to 192, since the queues then talked to
the bank pairs and the formatter north of the partition across it. The
corner needs less demand or more tracks: fewer of the north region's
nets to the column and the strip, or TopMetal2 for signals (the flow
routes up to TopMetal1), judged at global route. This is open.

Checking a floorplan
--------------------

``make -f flow/flow.mk floorplan-check`` runs ``scripts/check_floorplan.tcl``
on the placed database of both levels with the flow's own settings. It
checks the outline (1.5:1 at the top, 1,214 x 1,452 um for the
partition), the flat utilization at the top (53 +/- 3%), the macros (R0 or
MX, fixed, inside the core, no row in a keep-out), a via on every SRAM
supply pin shape, one connected grid for each supply, every pin's edge and
layer, that no supply shape lies above the level's top layer, and the scan
chains (each traced from ``scan_in`` to ``scan_out``, every scan flop on a
chain, each chain within 10% of the common length or at its partition
chain's own length, no chain ending on a synchronizer's first stage).
``make -f flow/flow.mk floorplan-check-bad`` runs the same check on a copy
spoilt in memory (a macro turned to R180, a pin moved to the south edge,
one scan input cut) and succeeds only if the check fails on all three. CI
runs both on the partition after the resize step. ``make signoff`` runs
the whole check on the top (``make floorplan-top``) after A's global
placement and on B's final database, each with a spoilt copy that
mirrors one pin to the opposite edge (``bist_en`` for A, ``cs_valid`` for
B) and must fail on that pin alone (``make floorplan-top-bad``).

======================== ====================================================
target                   what it does
======================== ====================================================
``rtl-snapshot``         copies the committed RTL out of git for the flow
``idwt-lanes``           partition synthesis at each ``N_LANES`` from 5 to 8,
                         with a figure table
``idwt-synth``           synthesis of the partition
``idwt-place``           partition through global placement and the resize
                         step
``idwt-repair``          detailed placement and setup repair, to look ahead
``idwt-tree``            clock tree with the row store's early branch, then
                         the budgets read again and setup and hold repair
``idwt-route``           global routing and its repair, then the chained
                         rebuffer cells taken out behind each chain's head
                         (``flow/scripts/grt_unchain.tcl``), detailed
                         routing, antennas, filler cells
``idwt-eco``             post-route ECO on the extraction (transition,
                         capacitance, setup, hold), route again, antenna
                         repair-and-route loop
``idwt-final``           final report with extraction, GDS, from the ECO
``idwt-abstract``        partition views (slow, fast, typical) from the final
                         database, one corner per session
``idwt-report``          figures and picture of a placed partition
``top-synth``            synthesis of the top, partition as a macro
``top-place``            top through global placement and the resize step
``top-repair``           detailed placement and setup repair
``top-tree``             clock tree with the SRAMs' early branches, without
                         repair
``top-grt``              a diode beside each signal input of every SRAM and
                         of the partition and beside each cell that the
                         partition drives (``flow/scripts/block_diodes.tcl``),
                         then global route, repair on its parasitics, then
                         delay cells before any endpoint still failing hold
                         (``flow/scripts/hold_fallback.tcl``)
``top-route``            detailed route, bounded at ten passes
``top-route-continue``   the route's continuation rounds, filler cells
``top-eco``              post-route ECO, kept apart from the final stage
``top-final``            final report with extraction, GDS
``top-spef``             hand-off extraction of a stepping's final database,
                         one SPEF per corner at sign-off's capacitance scale
``top-abstract``         hand-off LEF and Liberty (slow, fast, typical), one
                         corner per session, each with its corner's SPEF
``top-report``           figures and picture of the top after detailed
                         placement
``floorplan-check``      both levels against the floorplan and scan targets
``floorplan-check-bad``  shows the check failing on a spoilt database
``idwt-clock-lead``      the partition's insertion delay to its port
                         registers, for ``PARTITION_CLOCK_LEAD``
``flow-clean``           removes both work folders
======================== ====================================================

The targets are in ``flow/flow.mk`` and run in this order for a fresh
tree: ``rtl-snapshot``, the ``idwt-`` targets, then the ``top-`` targets
and the checks. Each flow run uses 8 threads (``FLOW_CORES``).

Sivash-VDEC integration notes
=============================

Sivash-VDEC reaches the chip as one hard block, ``vdec_top``, of
3,218.88 x 2,165.94 um. The inverse wavelet partition ``vdec_idwt`` and the
fifteen SRAMs are inside it and are not seen from outside. Compressed words
enter on the west edge, pixels leave on the east edge, the register slave
and the BIST port sit on the north edge and the scan ports on the south
edge. The block runs on one supply pair, two clocks from one source and
two resets, and uses every routing layer up to TopMetal1. TopMetal2
belongs to the chip.

Neither stepping of the block is signed off yet. What is still open is
listed at the end of this page.


Views
-----

``make handoff STEPPING=A`` (or ``B``) writes one folder per stepping under
``build/handoff``. The views are written from that stepping's final
database and the constraints are copied from the repository.
``MANIFEST.sha256`` in the folder lists every file with its checksum, so
``sha256sum -c MANIFEST.sha256`` run in the folder checks a copy. The
command stops without writing the folder when any view is missing or
older than the database.

======== =================================== ==========================================
view     file                                contents
======== =================================== ==========================================
GDS      ``gds/vdec_top.gds``                the whole block, partition and SRAMs merged
LEF      ``lef/vdec_top.lef``                outline, signal and supply pins,
                                             obstructions on Metal1 to TopMetal1
Liberty  ``lib/vdec_top_<corner>.lib``       timing model, library ``vdec_top_<corner>``
netlist  ``netlist/vdec_top.v``              top level, with ``vdec_idwt`` and the
                                             kit's SRAMs as cells
SPEF     ``spef/vdec_top_<corner>.spef``     top-level nets of the netlist
SDC      ``sdc/vdec_top.func.sdc``,          functional and scan shift modes, which
         ``sdc/vdec_top.shift.sdc``,         read the shared file beside them by its
         ``sdc/vdec_top.sdc``                path from the folder; B adds
                                             ``sdc/vdec_top_b.sdc``, read after them
======== =================================== ==========================================

====== ============================= ===================== ==================
corner standard cells                SRAMs                 capacitance scale
====== ============================= ===================== ==================
slow   1.08 V, 125 C                 1.08 V, 125 C         1.12
fast   1.32 V, -40 C                 1.32 V, -55 C         0.88
typ    1.20 V, 25 C                  1.20 V, 25 C          1.0
====== ============================= ===================== ==================

The SPEF of each corner is one extraction with the kit's rules, with its
``C_UNIT`` scaled as sign-off scales it, and the Liberty model of each
corner was written with that corner's SPEF. The models include the clock
tree from the ``clk`` and ``axil_clk`` pins to every register, with no
source latency. They carry no power figures.

The Liberty models are the views for timing the chip. The constraints are
the block's own. They take each port delay against the register nearest
the clock's mean arrival, through the sign-off command's SDC procedures,
so they can only be read where those procedures are loaded. Timing the
netlist with its SPEF also needs the partition's Liberty views, which the
folder does not contain.


Outline and pins
----------------

The die is 3,218.88 x 2,165.94 um (6.97 mm2), with the core
3,158.40 x 2,105.46 um inside a margin of 30.24 um on every side. The
margin holds the supply ring. The chip can route over the block on
TopMetal2 only.

Signal pins lie on the die edge, on Metal3 on the east and west edges and
on Metal2 on the north and south edges, at least 0.96 um apart. The spans
below are the regions the pins are placed in, measured along the edge from
the die's south-west corner. The LEF gives each pin's exact place.

===== ====== ======================= ================================================ =====
edge  layer  span (um)               ports                                            pins
===== ====== ======================= ================================================ =====
west  Metal3 y 10 to 520             ``cs_data[63:0]``, ``cs_valid``, ``cs_sop``,     69
                                     ``cs_ready``, ``rst_n``, ``axil_rst_n``
east  Metal3 y 1,494.76 to 1,504.76  ``clk``, ``axil_clk``                            2
east  Metal3 y 1,521.76 to 2,155.94  ``m_axis_*``                                     44
north Metal2 x 725.73 to 860.24      ``s_axil_*``                                     106
north Metal2 x 1,684.72 to 3,208.88  ``bist_*``                                       209
south Metal2 x 1,684.72 to 1,954.72  ``scan_en``, ``scan_mode``, ``scan_in[15:0]``,   34
                                     ``scan_out[15:0]``
===== ====== ======================= ================================================ =====

The clock pins sit on the east edge just above the partition, which fills
the south-east corner of the core. The west pins face the codestream FIFO
in the south-west corner, and no pin lies beside the precinct column
(x = 860 to 1,685 um), which spans the core's height. The ports and their
meaning are in the interface document (Ports).


Supplies
--------

==== ========= ======================================================================
pin  layer     shapes
==== ========= ======================================================================
VDD  TopMetal1 vertical stripes 2.2 um wide, one every 75.6 um across the core
VSS  TopMetal1 vertical stripes 2.2 um wide, one every 75.6 um, midway between the
               VDD stripes
==== ========= ======================================================================

Every cell, the SRAMs' ``VDD!`` and ``VDDARRAY!`` pins and the partition
are joined to these stripes inside the block, so the block has a single
supply pair at the nominal 1.2 V. The stripes run the core's full height
and end on a ring of 5 um on Metal5 and TopMetal1 in the margin. Below
them the block has Metal1 rails and Metal5 straps over the SRAMs, and the
partition has its own Metal5 straps. The floorplan document (Power grid)
describes the levels.

The chip joins the block with horizontal TopMetal2 straps across the whole
width of the block and TopVia2 down to every stripe they cross. TopMetal2
is free over the whole block, so the straps' pitch and width are the
chip's own choice. The block's static IR-drop limit is 3% per rail, 2% in
the top level and 1% inside the partition, counted from the TopMetal1
stripes down, so the drop in the chip's grid above them is not part of it.

From the workload's activity the sign-off power check gives 173.96 mW for
the top level of A, where the partition is counted through its Liberty
view only, and 42.09 mW for the partition in its own run (the layouts of
record; run records *layouts after the mends* and *post-route stage and
B*).


Clocks
------

============ ======================= =================== ==================================
clock        functional              scan shift          source
============ ======================= =================== ==================================
``clk``      120 MHz (8.333 ns)      25 MHz (40 ns)      chip
``axil_clk`` 60 MHz, ``clk`` / 2,    25 MHz, in phase    chip, from the same source as
             rising edges aligned    with ``clk``        ``clk``
============ ======================= =================== ==================================

The constraints define ``axil_clk`` as generated from the ``clk`` pin with
no delay, so the chip must deliver both clocks with their rising edges
aligned at the block's pins. Inside the block the ``axil_clk`` tree is
delayed to meet the ``clk`` registers' mean arrival, and the two domains
are timed as one synchronous system.

The block's own tree takes the edge from the ``clk`` pin to the registers.
The port budgets below count from the edge as it reaches the register
nearest the mean of that tree, not from the pin. A chip that balances its
own flops against the block's registers therefore treats the ``clk`` pin
as a sink that needs the edge one insertion delay early. At the tree stage
of the top of ``make signoff``'s run of f2ad133 that mean was 3.56 ns from
the pin at the slow corner, and the partition's port registers sit at a
mean of 3.00 ns inside the partition, behind its own clock pin (run record
*make signoff of both steppings*). Those are estimates from the tree stage
and the partition's sign-off run. On the layouts of
record (current RTL) the partition's insertion delay to its port
registers is 3.096 ns at the slow corner on its final extraction, and its
sign-off run puts their mean at 2.975 ns; the top aims the partition's pin
at 3.13 ns, from an earlier partition's global route (run record
*layouts after the mends*). Neither level is signed off. The delivered figure comes with the views, whose clock-to-output
arcs and input constraints include the insertion delay at each corner.

The views assume a clock uncertainty between the chip and the block of
0.25 ns for setup and, for hold, the stepping's figure in the table of
Steppings A and B. The spread of the block's own port registers around
the mean is judged by sign-off's port skew check. On A's earlier top of
record one of its 391 port registers (a bank's read data register) was
0.585 ns from the mean in functional mode, against a limit of 0.5 ns (run
record *post-route stage and B*); on the top rebuilt with the block
diodes the check passes (run record *the rebuilt top with the block
diodes*).


Port budgets
------------

Each figure is the time the chip may spend outside the block, counted
from the clock edge at the block's registers. An input delay of 5.4 ns on
``cs_data``, for example, means the depacketizer's flop and its wire may
take 5.4 ns to bring a word to the pin, which leaves the block 2.93 ns
(35%) of the period. For an input, the minimum is the earliest the chip
may change it after the edge.

Functional mode (``scan_mode`` and ``scan_en`` held low):

============================================= ===== ========== ============= ==============
ports                                         edge  clock      input (ns)    output (ns)
                                                               max / min     max / min
============================================= ===== ========== ============= ==============
``cs_data``, ``cs_valid``, ``cs_sop``         west  clk        5.4 / 1.5
``cs_ready``                                  west  clk                      5.4 / 0
``m_axis_tready``                             east  clk        3.3 / 0
``m_axis_tdata``, ``tvalid``, ``tlast``,      east  clk                      3.3 / 0
``tuser``
``s_axil_*``                                  north axil_clk   7.5 / 0       7.5 / 0
``bist_*``                                    north clk        3.7 / 0       3.7 / 0
``scan_in``, ``scan_out``                     south clk        4.167 / 0     4.167 / 0
``scan_en``, ``scan_mode``                    south clk        4.167 / 0
``rst_n``                                     west  clk        4.167 / 0
``axil_rst_n``                                west  axil_clk   8.333 / 0
============================================= ===== ========== ============= ==============

Scan shift mode (``scan_mode`` and ``scan_en`` held high, both clocks at
25 MHz): every input and output gets 10 ns of the 40 ns period, with a
minimum of 0, at the clock the table gives it (the AXI4-Lite ports and
``axil_rst_n`` at ``axil_clk``, every other port at ``clk``).

In both modes the constraints take an ``sg13g2_buf_4`` driving every
input, 20 fF on every output, the stepping's transition limit and derates of 0.95 early and 1.05 late on cells and
nets. A chip that drives or loads a pin otherwise times it with the
Liberty models, which hold the tables for other slews and loads.


Resets
------

``rst_n`` resets the core on ``clk`` and ``axil_rst_n`` the register slave
on ``axil_clk``. Both are active low, take effect at once when asserted,
and are released through a two-flop synchronizer in their own domain, so
the chip can drive them from any source while the clocks run. Each can be
asserted alone. A core reset alone loses the picture in flight and keeps
the registers, and an AXI reset alone returns the registers to their reset
values while the core decodes on. While its domain is in reset, no port of
that domain accepts a transfer or drives a valid. The specification
(Resets, clocks and modes) and the interface document (Resets) give the
outcome at the ports.

After power-on the CORE_RESET flag is set when the core leaves reset after
the register slave, so software clears STATUS once both resets are
released.


Scan
----

The block has full scan in 16 chains, from ``scan_in[n]`` to
``scan_out[n]``. Chains 0 to 3 pass through the partition. A chain that
passes between the two clock trees goes through a lockup latch, which adds
no stage when both clocks run in phase. The chains are filled to a common
length, except that chains 0 to 3 carry all of the partition's flops and
are the longest (floorplan document, Scan). The delivered netlist gives
the order and length of each chain.

To shift, the chip holds ``scan_mode`` and ``scan_en`` high, runs ``clk``
and ``axil_clk`` from one 25 MHz clock and holds ``rst_n`` and
``axil_rst_n`` high. In scan mode the reset synchronizers pass the reset
pins straight through, so a low reset pin clears the chains. Clock gates
are open while ``scan_en`` is high. In functional operation both scan
controls must be held low.


SRAM BIST
---------

The BIST port on the north edge reaches every SRAM of the block through
its functional port, on ``clk`` and with the budget above. ``bist_sel``
picks the macro (interface document, SRAM BIST).

* Entry: ``bist_en`` goes high. The core stalls from the edge that
  samples it high. ``cs_ready`` falls at the second edge after the edge
  that samples ``bist_en`` high, so up to two more words are accepted,
  which wait in the skid buffer until BIST ends. An
  access sampled in that cycle or the next is dropped, so the first access
  is sampled two cycles after ``bist_en`` rises. A change of ``bist_sel``
  drops accesses in the same way.
* Access: with ``bist_men`` high, ``bist_wen`` writes and ``bist_ren``
  reads. Read data is on ``bist_dout`` exactly 5 cycles after the edge
  that sampled the read.
* Exit: ``bist_en`` goes low. The core resumes where it stopped, two
  cycles after the edge that samples ``bist_en`` low. ``cs_ready`` rises
  again at the fourth edge after the edge that samples ``bist_en`` low.

BIST does not restore what it writes, so a session that writes runs with
the decoder idle. The specification (SRAM BIST) gives the full rules.


Steppings A and B
-----------------

The B stepping is a hold and transition ECO on A's routed databases at
both levels. The outline, the pins and their order, the macros, the power
grid and the clock tree stay as A has them, so B's LEF has A's outline and
pins and B drops into A's place on the chip. The ECO may resize or move
cells (at most 3% of the instances) and add at most 1,500 cells over both
levels, setup stays at 0 ns or better at 120 MHz, and the netlist stays
equivalent to the frozen RTL.

=================== ======================== =====================================
item                A                        B
=================== ======================== =====================================
hold uncertainty    0.04 ns                  0.06 ns
transition limit    1.2 ns                   0.8 ns
constraints         func and shift modes     the same, then ``sdc/vdec_top_b.sdc``
layout              A's flow                 A's databases after the ECO
=================== ======================== =====================================

GDS, netlist, SPEF and Liberty differ between the steppings. Everything
else in this page holds for both.


Open misses
-----------

Neither stepping of the block is signed off. The README (Status and
Closed and open) holds the figures and causes of every miss below.

* Setup slack at both levels of A, and at B's partition after its ECO.
* Hold at the top of A (fast corner) and on a scan input of A's partition.
* Transition at both levels of A against 1.2 ns and of B's partition
  against 0.8 ns, and capacitance at the top of A.
* Clock slew and port skew inside the partition (its gated FIFO entries),
  and clock slew on 11 pins of the top at the typical corner.
* Routing, DRC and LVS at the top of A: the router left 156 violations at
  the partition's north-west corner, where the nets between the strip west
  of the partition and the cells north of it turn.
* Antenna ratio at the top of A (11 nets); the stricter antenna check
  finds no gate of the partition or an SRAM over its ratio, and 15 gate
  fingers of seven standard cells.
* B's top, which is not yet laid out.
* The top's levels check, which waits on the partition's own sign-off.

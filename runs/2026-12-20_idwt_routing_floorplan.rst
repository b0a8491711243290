Partition floorplan for routing
===============================

Global routing of the partition did not converge on the outline of the
placement record: 13,048 overflows after 30 extra rounds, nearly all of
them over the row-store stack. We changed the floorplan twice and judged
each change at global route (``make -f flow/flow.mk idwt-tree idwt-grt``,
8 threads).


Cause
-----

The row store spreads a 64-bit word over a pair of macros, and the first
floorplan put macros 0 and 1 in the lower channel and 2 and 3 in the
upper. Nothing crosses an SRAM below Metal5, and Metal5 runs east to
west, so every net between the two channels, or between a channel and the
logic north of the stack, has to leave by a channel's west mouth and run
up the lane strip beside the stack. A count of the placed nets with pins
in both places gave::

    ch1-ch2 194 ch1-north 113 ch2-north 333

Most of the 194 were the read mux between the even and the odd pair
(``macro_data``) and the write data. The router put these nets straight
over the stack, where the capacity is zero, and the overflow stayed.


Fixes
-----

Macros 0 and 2 hold bits 31:0 of the even and odd words, and 1 and 3 bits
63:32. ``flow/vdec_idwt/macros.tcl`` now puts 0 and 2 in the lower channel
and 1 and 3 in the upper, so each half's mux and write data stay in one
channel. The crossing count fell to 150, 145 and 300, and the overflow to
8,561, still over the stack and at the west mouths.

The outline then grew by 96 um, all of it a corridor between the stack and
the east core edge. It gives the channels a second mouth and the crossing
nets a second way round. A first try let cells fill a third of the
corridor (``create_blockage -max_density 30``). Global placement put cells
there that detailed placement could not legalize within its reach, and the
step stopped (``DPL-0036``, 24 instances at x = 1,123 to 1,168 um). The
corridor now holds no cells.

============================ ============ ============ ============
global route                 first        macros       corridor
                             floorplan    paired
============================ ============ ============ ============
outline (um)                 1,118 x 1,452 1,118 x 1,452 1,214 x 1,452
overflow after 30 rounds     13,048       8,561        22
utilization, macros counted  81%          81%          72%
============================ ============ ============ ============

The 22 overflows left lie at the two mouths of the upper channel, one to
three tracks each on Metal3 and Metal5, which the detailed router can
take. The clock tree run on this floorplan (commit 978f959 RTL, the
vertical readers still 8 deep) closed setup after repair (+0.008 ns) and
hold with 917 buffers, and the partition's registers' mean clock arrival
is 2.62 ns at the slow corner.


Not done here
-------------

Detailed routing was not started on this run, because the vertical step's
readers changed right after (see the design review's section on the
registered bank requests), and the partition was run again from synthesis.


Placement on the final partition RTL
------------------------------------

With the vertical readers 9 deep (commit 9d9dc80) the partition was run
again from synthesis on the corridor floorplan. Setup and hold repair at
placement (``idwt-repair``, 4 threads) and the report on its database
gave::

    figure cells 32218
    figure cell_area_um2 631901
    figure utilization_pct 72.6
    worst slack max -0.02
    tns max -0.11

which is within the 5% gate of -0.42 ns. The picture is
``doc/vdec_idwt_place.png``: the empty corridor runs down the east side
of the stack.

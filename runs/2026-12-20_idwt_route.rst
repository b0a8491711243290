Partition routed to GDS
=======================

The partition on the final RTL (commit 9d9dc80, rtl-freeze-1) was routed
with ``make -f flow/flow.mk idwt-route idwt-final idwt-abstract`` at 8
threads, on the corridor floorplan with 100 um channels.


Global route
------------

With 70 um channels, 186 overflows were left at the two mouths of the upper
channel, and the incremental routes that follow repair and antenna repair
at global route then ran for over 20 minutes each without ending. At 100 um
the router left 36::

    Total          1001962        373265           37.25%             4 /  1 / 36

Repair at global route is skipped (timing was met after the tree, +0.003 ns
with 1,063 hold buffers), and so is antenna repair there; the stock
incremental route after power recovery keeps its overflow
(``flow/scripts/pre_grt.tcl``). The stage took 10 minutes.


Detailed route and antennas
---------------------------

The detailed router took 1 h 25 min, with the top's tree step sharing the
machine. Its first pass ended at 19,119 violations and the fifth at none.
Antenna repair then ran three rounds (397 violations and 595 diodes, then
46 diodes, then 1 violation and 4 diodes), each followed by an incremental
detailed route that ended at zero violations::

    [INFO DRT-0199]   Number of violations = 222.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.

The routed picture is ``doc/vdec_idwt_routed.png``. The corridor east of
the stack carries the vertical wiring between the channels and the north
band, as planned.


Timing after extraction
-----------------------

The final report on the extracted SPEF shows setup badly missed::

    tns max -1086.26
    wns max -3.31

The worst paths end at the vertical step's write FIFO entries. The even
lift's outputs (``u_vlift/even_value``) drive 0.3 pF after routing with
``sg13g2_nand2_2`` cells at a slew of up to 1.6 ns, since no repair ran on
global-route or routed parasitics. The fix is a repair of slew, capacitance
and setup on the routed database, as an ECO stage, and a repair at global
route once the channel mouths no longer overflow. Both are open.

The views for the top were written from ``6_final``, one corner a
session. The partition's sign-off run is in the sign-off record.

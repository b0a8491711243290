Post-route ECO that routes only the changed nets
================================================

A post-route ECO must route again only the nets it changed, so that at the
top it ends within an hour and the untouched wires, and their parasitics,
stay as they are. ``flow/scripts/eco.tcl`` has that route as
``VDEC_ECO_REROUTE = changed``: unchanged cells are locked during
legalization, the wires of nets whose pins changed or moved are destroyed,
every other net keeps its wires and loses its guides, and the detailed
router routes what has guides. Three attempts were made on the partition
rebuilt on d65491e (partition pipelined rebuild run record), each on its
routed database; none ended clean.

1. Kept wires, guides cleared, after the fix of the ECO's first extraction
   (in the ECO's own session it had dropped every net's patch wires). The
   A ECO (setup, hold and transition on the extraction) changed 152 cells
   and destroyed 2,499 nets' wires. The route's passes read 8,712, 784,
   605, 222, 179, 169, 168, 162 and 161 violations, 133 Metal2 shorts and
   28 spacing errors beside the new cells.
2. Rip-up rounds (``VDEC_ECO_RIP_ROUNDS``): each round destroys the wires
   of every kept net that the router's report names, gives back its
   guides and routes again. Three rounds each took the same 148 nets and
   came back to exactly 161 violations (1,634, 241, 191, 168, 161).
3. The nets of every cell within ``VDEC_ECO_NEIGHBOURS`` um of a new or
   moved cell routed again too, and in the rip rounds the nets of the cells
   round each violation. This ran as the B stepping's ECO (60 ps hold
   uncertainty, 0.8 ns transition), which changed 758 cells on the same
   partition. At 3 um it destroyed 9,970 nets' wires and the router
   refused every guide as congested (DRT-0352), because the antenna repair
   on the ECO's global route (30 diodes) had routed its nets again without
   leave for congestion; antennas now wait for the loop after the route.
   At 1 um (8,170 nets) the passes read 28,244, 4,037, 3,348, 709, 620,
   455, 393, 374, 366, 339, 334 and 326 violations (279 Metal2 shorts), at
   3.5 minutes a pass on 4 threads, and the run was stopped there.

One short of the first attempt, read from its router database: the new
buffer ``wire8124`` (``sg13g2_buf_1``, placed where a filler was) takes its
input ``u_hlift/wa_entry[42]`` on a pin whose Metal2 access lies at
x = 183.36 um, and the kept net ``u_hlift/u_write_a/net2943`` comes down
the same Metal2 track to a Via2 at y = 713.06 um, 0.2 um above it. The
router can move only nets that have guides, and in the rip rounds the
ripped net went back on the same track. We have not found why the router
does not move it aside; the pin access of the new cells among kept wires
is the likely cause.

So the B stepping's ECO now routes every wire again along the incremental
global route's guides (``B_REROUTE = guides``), as the partition's own ECO
does, with unchanged cells locked during legalization. That route ended
clean on the partition's earlier ECOs but changes the wires of untouched
nets, and on the d65491e partition it took a repaired +0.004 ns back to
-1.274 ns. The changed-nets route stays open, with these three attempts,
in the pending rows.

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed
     - first pass
     - where it stood
   * - 1, kept wires (A ECO, 152 cells)
     - 2,499
     - 8,712
     - 161
   * - 2, plus three rip rounds
     - 148 more a round
     - 1,634
     - 161 in each round
   * - 3, plus neighbours at 1 um (B ECO, 758 cells)
     - 9,652
     - 28,244
     - 326 after 13 passes

Not done: the route of the changed nets at the top, and any trial of the
router's own ECO options.

Top: a screen over the strip between the column and the partition
=================================================================

The top's global route kept 1,163 overflows after the tree, and the detailed
router's last violations sat in the same place (top full route run record):
over the east half of the precinct column and in the strip between the
column (east edge x = 1,664.7 um) and the partition (west edge
x = 1,974.7 um), at y = 1,000 to 1,300 um. This record finds the cause on
the flow commit 8042d85 databases and tries one fix at global placement.

What runs through the hot window
--------------------------------

A script read the global route's guides in ``5_1_grt.odb`` and listed every
net with a guide inside x = 1,560 to 1,975 um, y = 1,020 to 1,290 um:
5,410 nets. Grouped by name, 2,074 are the buffer's own logic nets
(``u_pbuf/_N_``), 695 the pair wrappers' nets, 190 the write queues', and the
partition's client buses follow (64 ``vl_wh_wdata``, 39 ``vl_lo_rdata`` and
fewer of the others). So most of the demand is local: the buffer's queues,
arbiters and read muxes are placed in the strip itself, and the client nets
and the channels' read words pass through them.

The partition's client pins and the top cells on their nets (median y of
the other pins of each bus, placed database) agree for most buses (for
example ``hl_hi_rdata`` pins at 881 to 960 um, its drivers at 945 um); the
``vl_xp_rdata`` and ``vl_hi_rdata`` buses have their pins at 324 to 552 um
and their drivers at about 850 to 890 um. No pin moves in this record.

The cell density of the placed top in 50 um bins (all standard cells,
``3_place.odb``) was 60 to 90% in the strip from y = 450 to 1,480 um, against
the flow's placement density of 0.62: the placer packs the strip to its
target and the resizer's and the tree's buffers come on top.

The screen
----------

``flow/vdec_top/strip_screen.tcl`` puts fixed ``sg13g2_fill_8`` cells on
30% of the strip's sites (8,685 cells, evenly spread, every other row
staggered) before global placement and deletes them after it, so that the
placer leaves that share of the strip free and the cells then legalize into
the whole strip. A first try with a soft placement blockage with a maximum
density stopped global placement: the placer counts every blockage against
each channel fence's region, whose utilization came out negative
(GPL-0302), and the fence regions diverged (GPL-0305).

Both probes ran ``flow/scripts/grt_probe.tcl`` (global route of the placed
top without the tree, ten rounds) at one thread, on the same floorplan and
I/O placement of 8042d85; the screened one was placed again with the
committed flow of 5bb7ed4 (the screen, and the capacitance scale in the
resizer's estimates)::

    unscreened (8042d85 3_place)   Total  3652927  1016041  27.81%  8 / 10 / 694
                                   Total wirelength: 8950874 um
    screened 30%                   Total  3652927  1010616  27.67%  4 /  7 / 194
                                   Total wirelength: 8901338 um

By layer the screen took Metal2 from 193 to 49 overflows, Metal3 34 to 10,
Metal4 194 to 63, Metal5 190 to 53 and TopMetal1 83 to 19. In the strip
the cell density fell to 40 to 63% at y = 900 to 1,400 um; the area north of
the partition took a little more. The pictures are
``doc/vdec_top_probe_unscreened.png`` and ``doc/vdec_top_probe_screened.png``
(``flow/scripts/congestion_png.py``); what is left lies at the east mouth of
the second channel (y = 1,200 to 1,285 um).

The screen at 30% went into the flow (commit 5bb7ed4). Other fractions were
not tried.

The route that was stopped
--------------------------

A detailed route of the 8042d85 global route, bounded at ten passes, was
started at 10 threads before the screen was judged; its first three passes
gave 61,010, 34,877 and 32,591 violations, the same counts as at 8 threads.
It was stopped in its fourth pass so that the screened top could take the
cores; nothing of it was saved.

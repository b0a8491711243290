Partition clock gates copied before the tree (trial)
====================================================

The partition's write-store and FIFO entries are gated clocks. Each of 60
``sg13g2_slgcp_1`` gates drives 64 or 68 registers spread over the lanes
(688 x 1,111 um for the write-store entries), and the tree builder clusters
no sinks on a net of 200 sinks or fewer. So each entry got an H-tree as
wide as the lanes, whose last buffers drove four to ten registers up to
650 um apart. That gave the second route's clock slew (403 ps at the
typical corner, limit 150 ps) and port skew (0.762 ns, limit 0.5 ns).

The trial copies each entry gate once per group of about eight registers
before the tree and places the copy at its group's centre. A group of
eight that still spans more than 200 um is halved again. The copies share
the gate's clock, enable and test-enable nets. The tree is then built with
sink and macro clustering of eight within 100 um and without obstruction
awareness, since with it a few copies near the lower edge hung on an
unbuffered 500 um leaf wire and came out 0.6 ns early. The hook and the
arguments were kept in a trial configuration and are not in the flow.

At the tree stage
-----------------

Placement estimates after ``clock_tree_synthesis``, before any repair,
each tree rebuilt from the partition's ``3_place.odb`` with the
capacitance scale of ``runs/2026-12-20_cap_scale.rst``:

=========================================  ============  ===============
                                           flow's tree   gate copies
=========================================  ============  ===============
register clock pins over 150 ps, typical   37 (292 ps)   0 (78 ps worst)
farthest register from the mean, slow      0.306 ns      0.249 ns
tree buffers                               2,579         2,578
clock gates                                61            617
setup before repair, slow                  -5.142 ns     -5.336 ns
hold before repair, fast                   -0.303 ns     -0.173 ns
=========================================  ============  ===============

The copies add 17,150 um2 of gates. Each entry enable now drives about
nine gates across the lanes, and 378 gate-enable pins failed setup before
repair, against 13 on the flow's tree.

Through the flow
----------------

The trial ran the flow's tree step, global route and detailed route from
the same ``3_place.odb``, with a slew and capacitance margin of 25% at
global route, because the global route read long nets' capacitance 17 to
25% below the extraction:

=====================================  ===========================
tree step with repair                  -0.624 ns setup (58 endpoints
                                       into write-low entries), hold
                                       met with 438 hold buffers,
                                       10 minutes
global route                           no overflow; repair added 714
                                       buffers on 400 nets for slew and
                                       69 for setup, -0.579 ns after it,
                                       -1.285 ns after the incremental
                                       reroute
detailed route                         one violation left after 51
                                       passes (about 95 minutes at 4
                                       threads); antenna repair found
                                       373 violations and inserted 539
                                       diodes, and the next route's
                                       first pass had 13,742 violations
=====================================  ===========================

The setup figures here use the sign-off capacitance, and those of the
second route did not (-0.505 ns at the end of its global route), so the
two are not directly comparable.

The run was stopped there, so that the session's other runs could finish.
The route stage writes its database only when it ends, so nothing after
the global route was kept, and the trial has no extraction: its effect on
the routed clock slew, port skew and setup is not measured. The antenna
repair after the detailed route cost a near full second route here; a
trial that must end within a session should leave antennas to a later
step.

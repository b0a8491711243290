Top detailed route without an end iteration
===========================================

We routed the top's compact placement with the repeater branch (global
route of flow commit 8042d85, 1,163 overflows) in detail with no end
iteration, at 8 threads, in a work folder of its own. The first pass gave
the same 61,010 violations as the one-pass route, so the run repeats at a
fixed thread count. The count per pass:

====  ==========  ============
pass  violations  time (min)
====  ==========  ============
0     61,010      36
1     34,877      35
2     32,591      31
3     9,405       27
4     6,065       18
5     4,752       13
6     3,770       11
7     3,326       13
====  ==========  ============

From pass 5 the count fell by about 12% a pass at 11 to 13 minutes each,
so the router would not reach a clean route in the session, and the flow
writes the routed database only when the router ends. The run was stopped
in its ninth pass. Nothing of it was saved except the log and the router's
report after pass 5.

Where the violations stay
-------------------------

After pass 5, 1,685 of the 4,752 violations are shorts on Metal5, 1,270
shorts on Metal2 and 664 shorts on Metal4. By 100 um bins they sit at
x = 1,400 to 1,900 um and y = 1,000 to 1,300 um, over the east half of the
precinct column and in the 300 um gap between the column and the
partition. The nets named most are the bank wrappers' nets
(``u_pbuf/g_pair``, 1,688 times), the macros' read words
(``u_pbuf/macro_rdata``, 379) and the write queues (301). 633 violations
involve ``VDD`` or ``VSS``, whose Metal5 stripes cross the SRAMs there.

The global route's overflow lies in the same place. The congestion picture
(``doc/vdec_top_congestion.png``, drawn by ``flow/scripts/congestion_png.py``
from this run's ``reports/congestion.rpt`` with the macro outlines of
``4_cts.odb``) shows it between the column's east edge and the
partition's west edge at y = 1,000 to 1,280 um, and at the west mouth of
one middle channel::

    congestion_png: 994 entries, total overflow 1163, peak 13 in a 10 um bin

What follows
------------

The residue is the read return from the middle banks to the partition's
west pins. The router needs less overflow there before a full route can
end in a session; the candidates are the read return per bank channel
(listed as open in the README) and a wider spread of the partition's west
pins. A route of the present database that must survive a session's end
should be run with an end iteration, so that the flow writes its result.

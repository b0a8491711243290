Top routing, first pass
=======================

The top's global route was run twice on trees built from placements of
record, with ``make -f flow/flow.mk top-grt`` at 8 threads, and read at the
router's fifth round (``reports/congestion-5.rpt``, summed by 250 um
squares).

First route: the column 1,000 um from the west edge
--------------------------------------------------

With the stock adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above) the
fifth round left 29,421 overflows across and 25,470 along, nearly all over
the precinct column (x = 1,030 to 1,815 um) and in the strip east of it.
Nothing crosses an SRAM below Metal5, but the router sees the gaps between
the macros' Metal2 and Metal4 obstructions as free tracks. The strip
between the column and the partition was 160 um wide, about 400 vertical
tracks, and up to 800 nets run the column's height there: the four writers'
data and the read returns of all six readers reach all four channels.

Second route: the column 850 um from the west edge
--------------------------------------------------

The column moved 150 um west (strip about 310 um), and both levels now
share ``flow/scripts/pre_grt.tcl``: adjustments of 0.4 on Metal2 and 0.2 on
Metal3, no capacity below Metal5 over any macro except an 8 um border at
the pin edge, clock nets without their non-default rule, and incremental
routes that keep the overflow. The fifth round left::

    Horizontal 19256
    Vertical 19477

still over the column, and now also along the FIFO pair in the west zone.
The demand across and along the column is larger than its channels, the
strip and Metal5 over the macros can carry. A clean route needs a change
of the buffer's structure or of the column, for example queues and read
muxes for each channel, so that the all-to-all wiring between the eleven
clients and the eight banks does not run the column's height. That is
open.

The first full pass therefore routes the top dirty: ten global rounds, no
repair or antenna repair at global route, and the detailed router stopped
after its first iteration, so that every later stage and the sign-off run
execute once and list their misses. After the ten rounds the router
reported::

    Total          3266815       1154925           35.35%            25 / 20 / 68683

The partition's detailed router took 10 minutes for its first iteration at
8 threads on 36 overflows, so more iterations on the top's 68,683 could not
finish in this session.

The congestion picture of the column, ``doc/vdec_top_congestion.png``, is
drawn by ``flow/scripts/congestion_png.py`` from the router's report after
the ten rounds, with the macros in grey (from ``flow/scripts/macro_boxes.tcl``
on ``5_1_grt.odb``). The report stops at 20,000 entries, so the picture
shows 36,826 of the 68,683 overflows::

    congestion_png: 20000 entries, total overflow 36826, peak 43 in a 10 um bin

The overflow lies over the middle four bank macros, at the channel mouths,
over the FIFO pair in the west zone and over the north-west corner of the
partition, where its client pins are.

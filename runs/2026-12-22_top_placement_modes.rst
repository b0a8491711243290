Top placement modes and the east clock port
===========================================

The top of record was placed for wire length alone at a density of 0.62.
Its placement picture (``doc/vdec_top_place.png``) has the cells packed
west of the precinct column and in the strip beside the partition, with the
north-east quarter almost empty. Setup went from -0.130 ns after the global
route's repair to -1.401 ns routed, and the detailed route took hours, so we
placed the same netlist again in two timing-driven modes and judged both at
global route.

Both runs also carry the new clock pins (commit 955fb19): ``clk`` and
``axil_clk`` on the east edge just above the partition, so that the
partition's clock pin is near the port instead of 3.9 mm from it.

Set-up
------

A clean clone of 955fb19. The partition was built to its tree stage from
the same commit and its views written from ``4_cts`` (``make idwt-abstract
IDWT_VIEW_SOURCE=4_cts``); the top was synthesized once and the work folder
copied for each variant. Each variant ran ``make top-tree top-grt`` at 3
threads with ``TNS_END_PERCENT=10``, as the route target runs the global
route, side by side.

========================  ===============  ==================  ==================
                          record (0.62,    timing-driven,      timing- and
                          wire length)     0.55                routability-driven,
                                                               0.62
========================  ===============  ==================  ==================
global placement          1:15             17:53               22:57
cell inflation            none             none                +98.7%
placed estimate (ideal)   not measured     -2.46 ns            -1.63 ns
tree stage                32:33            14:44               17:42
registers' mean (slow)    not measured     3.595 ns            4.087 ns
global route overflow     377              111                 474
wire length               not measured     9.07 m              10.17 m
setup after the repair    -0.130 ns        -0.143 ns           -0.780 ns
hold after the repair     met              met (4 fallback     -0.334 ns
                                           delay cells)
========================  ===============  ==================  ==================

The record column is the top of ``make signoff`` (make signoff run record),
placed on the partition's final views at 10 threads, so its stage times
are not comparable with the others.

Findings
--------

The timing-driven placement at 0.55 spreads the logic into the north-east
quarter and out of the strip (``doc/vdec_top_place_timing_driven.png``).
Its global route leaves 111 overflows (Metal5 76, Metal3 27), and every one
lies at the west mouths of the second and third bank channels
(``doc/vdec_top_congestion_timing_driven.png``), where the BIST bus and the
dequantizer's requests enter. The strip, which held most of the record's
overflow, is clear. Setup after the repair is as good as the record's.

With the routability mode added, the placer inflated the cells by 99% and
spread them evenly over the whole die (``doc/vdec_top_place_routability.png``).
The wire grew by 12%, the registers' mean clock arrival by 0.49 ns, and the
global route overflowed more, so that mode stays off.

The east clock port brings the partition within reach of the top's tree.
The tree step's macro branch to the partition pin reads::

    [INFO FLW-0735] Macro clock branch on net41075, head sg13g2_buf_4: macros at 1.019 to 1.019 ns,
                    registers' mean 3.595 ns, target 0.975 ns (slow)

With the partition's own insertion delay of 2.62 ns (``PARTITION_CLOCK_LEAD``),
its registers switch at about 3.64 ns, 0.05 ns after the top's mean, where
the record had them 1.4 ns late. This rests on the partition's tree-stage
views and has not been timed flat.

The timing-driven settings went into ``flow/vdec_top/config.mk``. The
densities 0.50 and 0.60 were not tried, and no detailed route was run on
either variant, since the overflow at the channel mouths calls for the
channel net change first.

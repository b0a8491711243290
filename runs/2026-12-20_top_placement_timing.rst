Top placement: wire length against routability inflation
=========================================================

The fenced floorplan (top column channels run record) routed globally to
2,458 overflows, but after the tree its setup stopped at -1.833 ns. We read
the worst paths on its ``4_cts.odb`` with placement parasitics
(``report_checks -format full_clock_expanded``). The worst one runs from
``u_dequant/skid_valid`` into ``u_unpack/u_data/seq_nibble[2]``. About
3.5 ns of its 9.5 ns are ``sg13g2_buf_16`` repeaters on nets inside
``u_unpack/u_data`` itself, which the global placer had spread over
several hundred micrometres, and 1.5 ns are a chain of fifteen
``sg13g2_buf_1`` rebuffer cells on a net with one load::

    12.081 ^ u_unpack/u_data/_8219_/Y (sg13g2_nor2_2)
    12.236 ^ u_unpack/u_data/rebuffer7905/X (sg13g2_buf_1)
    ...
    13.701 ^ u_unpack/u_data/rebuffer7891/X (sg13g2_buf_1)
    13.754 v u_unpack/u_data/_8462_/Y (sg13g2_nor3_1)

Rebuffer chains
---------------

The buffering pass after the tree had left 155 rebuffer cells, 34 of them
``sg13g2_buf_1`` driving or driven by another one. Removing those 34 on the
same database moved the estimate from -2.05 to -1.82 ns, and the worst path
became one without a chain. Removing every chained rebuffer cell, the
``sg13g2_buf_16`` repeaters on long nets included, made it -3.45 ns, so only
the ``sg13g2_buf_1`` chains are taken back. The setup passes are now
``buffering unchain sizing`` (``flow/scripts/setup_passes.tcl``).

Placement variants
------------------

The first column is the fenced run itself, placed on the partition's views
from its tree run. The other two placements of the same netlist and
floorplan were made at 4 threads, each in its own work folder, on the
partition's views from its second route. The estimate is at ``3_place.odb`` with ideal clocks, before any
setup repair. The overflow is that of ``make top-grt-probe`` after its
tenth round, without the tree.

========================================  ============  ============  ============
                                          routability   routability   wire length
                                          (RUDY)        (global       only
                                                        router)
========================================  ============  ============  ============
cell inflation at the end                 +95%          +123%         none
worst setup estimate                      -6.26 ns      -6.72 ns      -4.78 ns
total negative slack                      -7,184 ns     -4,345 ns     -1,727 ns
failing endpoints                         2,583         2,293         1,228
global route probe overflow               5,237 [#]_    not run       649
========================================  ============  ============  ============

.. [#] fifth round of the probe on the same floorplan (top column channels
   run record); after the tree and ten rounds the full run left 2,458.

The placer's own congestion estimate read a weighted congestion of 2.26
before any inflation, and did not reach its target in 21 rounds. Judged by
the global router instead (``-routability_use_grt``) it inflated even more.
Placed for wire length alone, the cells stay near their nets, the global
route uses 27.8% of the resources (38.1% on the inflated placement after the
tree) and leaves a quarter of the overflow. The top is now placed so
(``GPL_ROUTABILITY_DRIVEN = 0``, commit 0b17481), and the variant with the
global router's judgement was stopped after its placement.

Not checked here: the detailed placement's own displacement, and whether
the remaining overflow sits at the partition's corner as before.

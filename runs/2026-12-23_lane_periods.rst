Lane periods and first-beat latency
===================================

The specification gave the precinct period at each lane count as an
estimate from the release loop (about 2,470 cycles at six lanes and 2,660
at five, about 2,000 at seven and eight). The workload run now prints the
first-beat latency beside the output rate (``FIGURE first_beat_cycles``,
from the edge that takes the first word to the edge that takes the first
beat), and ``make workload-lanes`` runs the workload bench at each
``N_LANES`` on a copy of the RTL, on the 1920 x 64 case of ``tests/cases``
and on a generated 1920 x 1080 case.

Run: ``make workload-lanes WORKLOAD_LANES=N`` for N = 5 to 8, at commit
10792a1 (the RTL before the register, header and count mends, which do
not change the data path's timing; the bench of the later commit gives
the same 2,583 and 5,092 at five lanes).

::

  n5 workload: FIGURE out_samples_per_kcycle 2583
  n5 workload: FIGURE first_beat_cycles 5092
  n5 workload_1080: FIGURE out_samples_per_kcycle 2583
  n8 workload: FIGURE out_samples_per_kcycle 2709
  n8 workload: FIGURE first_beat_cycles 4771
  n8 workload_1080: FIGURE out_samples_per_kcycle 2715

A precinct holds 7,680 output samples, so the period is 7,680,000 over the
rate.

======= ============================= ============================ ============
lanes   1920 x 64: rate, period       1920 x 1080: rate, period    first beat
======= ============================= ============================ ============
5       2,583, 2,973 cycles           2,583, 2,973 cycles          5,092
6       2,670, 2,876                  2,668, 2,879                 4,848
7       2,689, 2,856                  2,687, 2,858                 4,832
8       2,709, 2,835                  2,715, 2,829                 4,771
======= ============================= ============================ ============

The estimate was short by about 300 to 400 cycles at five and six lanes
and by over 800 at seven and eight. Past six lanes the period falls by
only about 40 cycles, so the lifting passes no longer set it. What does
was not traced in this run.
The first beat leaves under three 1080p60 lines (5,333 cycles at
120 MHz) after the first word at every lane count. The specification's
throughput section now gives these figures. Not run: other widths, and
the rates with the pixel port throttled.

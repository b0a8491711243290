First full pass: sign-off and own checks
========================================

Both levels were taken to GDS on the frozen RTL (commit 9d9dc80, tag
``rtl-freeze-1``) and ``signoff run`` was run whole once at each level,
from the work folder, each with its own ``--out`` and 8 jobs::

    signoff run signoff/vdec_idwt.toml --out build/signoff/idwt -j 8
    signoff run signoff/vdec_top.toml --out build/signoff/top -j 8

The partition's database is routed clean. The top's is not routed: its
global route overflows over the precinct column (top routing run record),
and this pass took its globally routed database to GDS without detailed
routing, so that every check ran once. Every miss has its row in
``signoff/pending``.


Partition
---------

The run ended ``SIGNOFF FAIL`` with 17 checks passed. Its figures::

    figures: synth_cells=27411 die_area_um2=1.762e+06 core_area_um2=1.7012e+06 cell_area_um2=6.9961e+05
      wire_length_um=2.7156e+06 period_ns=8.333 setup_slack_ns=-4.2609 hold_slack_ns=-0.31079
      timed_endpoints=39696 exceptions=4 excepted_endpoints=0

============ ======== =====================================================
check        result   cause or figure
============ ======== =====================================================
lock, design pass
size         pass     27,411 synthesized cells against 1.5 x 24,000
placement,   pass
grid, macros
antenna      pass     after three rounds of diodes
crossings,   pass
equiv, rtl
routing, lvs pass     no open, short or rule miss in the router's view
parasitics,  pass
corners
sdc,         pass
constrained,
exceptions
bench,       error    the top's SRAMs had no ``[[macro]]`` entry, and the
coverage,             partition is checked in the top's testbench; with
mutants,              the entries added, ``--only bench`` passes 16 of 16
gatesim,
power, ir
structure    fail     tied lane masks and unread width bits not listed;
                      with ``[[allow]]`` entries ``--only structure``
                      passes 7 of 7
slack        fail     setup -4.26 ns (661 endpoints), recovery -1.91 ns,
                      hold -0.31 ns, no post-route repair
electrical   fail     1,355 pins over 1.2 ns of slew at the slow corner
clocks       fail     port skew 0.68 ns, clock slew 485 ps (typical)
drc          fail     132 NW.b1 errors in the 1.26 um gap between the
                      back-to-back row-store macros
record       error    no row in ``runs/signoff.csv`` yet
============ ======== =====================================================


Top
---

The top's run was still in its DRC decks when this record was written.
Its results so far:

============ ======== =====================================================
check        result   cause or figure
============ ======== =====================================================
lock, design pass
size,        pass
placement,
grid, equiv
bench,       pass     bench 16 of 16, workload 2,562
coverage,
mutants,
gatesim, rtl
structure    fail     lockup latch and the register slave's constant and
                      unread bits not listed; with ``[[allow]]`` entries
                      ``--only structure`` passes 7 of 7
crossings    fail     the partition's tied lane masks have no arc in its
                      view and are taken as asynchronous
macros       fail     the partition's obstructions changed between its
                      tree view, which the top was laid out on, and its
                      final view
routing      fail     76,138 of 76,160 signal nets open (no detailed
                      routing)
lvs          fail     the same opens, and the partition inside is not
                      signed off at its own level
parasitics,  error    extraction finds no routed net
slack,
clocks,
electrical,
sdc,
exceptions,
constrained,
corners,
antenna,
power, ir
============ ======== =====================================================


Own checks
----------

Each was run once on the final databases with its ``make`` target::

    make scan-shift     SCAN PASS idwt: 4 of 4 chains shift their pattern
                        SCAN PASS top: 16 of 16 chains shift their pattern
    make reset-x        RESET-X PASS: 12 control outputs known in reset and after release
    make hold-area      vdec_top: hold repair 3205 cells, 52336 um2, 3.90% of the standard-cell area
                        vdec_idwt: hold repair 815 cells, 13309 um2, 1.90% of the standard-cell area
    make outline        core 3158.40 x 2105.46 um, aspect 1.500, flat utilization 54.0%, passed
    make flat-timing    FAIL: the top has no SPEF; with the partition's, func slow setup -3.356 ns,
                        hold -0.845 ns (the partition's own misses)

The scan check ran the top with the partition's final netlist inside, so
chains 0 to 3 were shifted through the partition's own chains. Each check's
``-bad`` target was seen to fail its spoilt input on the development
databases when the checks were written. ``make signoff``, which runs all of
the above from a clean checkout, has not been run whole: the steps above
ran one by one in the work folder.


Worst paths of the partition
----------------------------

From the run's timing reports (``timing/func/CORNER/setup.rpt`` and
``hold.rpt``). The worst setup path at the slow corner runs from the
vertical step's ``high`` register through the even lift into a write FIFO
entry, where the unrepaired lift outputs drive 0.3 pF::

    setup/func/slow_1p08V_125C: -4.2609 ns, u_vlift/high[29]$_DFF_PN0_/Q to u_vlift/u_write_low/g_entry[1].value[21]$_DFF_PN0_/D

The worst hold path at the fast corner is a scan connection straight from
one flop's ``Q`` to the next one's ``SCD`` across two gated branches of
the tree, where the capture branch arrives later::

    hold/func/fast_1p32V_m40C: -0.13157 ns, u_hlift/high_window[4]$_DFF_PN0_/Q to u_hlift/stage1_high[33]$_DFF_PN0_/SCD
       1.0052 ^ u_hlift/high_window[4]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)   (behind the window clock gate)
       1.1431 v u_hlift/stage1_high[33]$_DFF_PN0_/SCD                      data arrival

Hold repair at the tree met these paths on placement parasitics; the
misses appeared with the extracted clock wiring of the gated nets, and the
same post-route repair stage is to fix them.

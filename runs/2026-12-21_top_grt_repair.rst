Top: repair at global route
===========================

The top's global-route stage had its repair switched off
(``SKIP_INCREMENTAL_REPAIR = 1``) since the route with the channel fences
left 5,237 overflows and every incremental route rerouted them. With the
strip screen the route leaves 435 (top strip screen run record), so the
reason no longer stood, and the routed top without the repair read setup
-2.195 ns, hold -0.214 ns and 3,288 slew pins after extraction (top screened
route run record), where its worst path lost 2.2 ns on one
``sg13g2_nand2b_1`` driving 303 fF.

Runs
----

Both runs started from the top's tree database of record (``4_cts.odb`` of
flow commit 5bb7ed4, the partition's second-route views), each in its own
folder, with ``SKIP_INCREMENTAL_REPAIR=0`` and ``TNS_END_PERCENT=10`` on the
command line, at 4 threads beside other runs.

The first (``build/flow/vdec_top_grtrep``) stopped after the design repair,
in the stage's own legalization::

    [INFO RSZ-0034] Found 366 slew violations.
    [INFO RSZ-0036] Found 41 capacitance violations.
    [INFO RSZ-0039] Resized 194 instances.
    [INFO RSZ-0038] Inserted 393 buffers in 407 nets.
    [INFO DPL-0034] Detailed placement failed on the following 18 instances:
    [ERROR DPL-0036] Detailed placement failed.

The stage calls ``detailed_placement`` without arguments, at the default
reach, and 18 of the new buffers (``wire*`` and ``load_slew*``) stood where
no row is near: the gap beside the column is all keep-out. The top's tree
stage had met the same and legalizes through the fences' wrapper
(``flow/scripts/fences.tcl``), which joins new cells to their fence and
gives the call ``VDEC_DPL_ARGS``. The second run
(``build/flow/vdec_top_grtrep2``) sourced that wrapper after the stage's
pre-route settings, and ended in 50 minutes::

    [INFO FLW-0771] Cells joined to their fence before legalization: 44
    max displacement          578.9 u
       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -2.523 |     -349.5 |     -277.0 |    641 | u_pbuf/g_pair\[2\].u_pair/u_sram_b/core_wmask_q\[50\]$_DFF_PN0_/D
          86* |       0 |      40 |       12 |      0 |     9 |    +0.0% |   -0.308 |     -267.5 |      -34.0 |    641 | u_unpack/u_count/window\[46\]$_DFFE_PN0N_/D
    [INFO RSZ-0046] Found 306 endpoints with hold violations.
        final |       5 |      24 |            0 |    +0.1% |   0.030 |   0.000 | u_idwt/vl_lo_rdata[42]
    [INFO RSZ-0032] Inserted 24 hold buffers.

The global route before the repair left the same 435 overflows as the
database of record (Metal2 102, Metal3 48, Metal4 107, Metal5 123,
TopMetal1 55). The incremental routes after the repair print no total;
their congestion report files were not written, so the overflow after the
repair is not known until the detailed route.

Reading
-------

On the global route's parasitics (with sign-off's capacitance scale) the
top read -2.523 ns before the repair, close to the -2.195 ns that sign-off
read on the extracted route, so at the top the estimate is not the
pessimistic one the partition's tenth limit was set for. The repair took
the worst tenth of the 641 failing endpoints (64) and the worst slack to
-0.308 ns, met hold with 24 buffers at the 30 ps margin, and repaired every
slew and capacitance violation the estimate found. The rest of the 641
endpoints still fail, by up to 0.308 ns; a full repair there would cost
more time in the stage and was not run. One buffer moved 579 um in the
first legalization, which has not been traced.

Change
------

``flow/vdec_top/config.mk`` sets ``SKIP_INCREMENTAL_REPAIR = 0``, and
``flow/scripts/pre_grt.tcl`` sources the fences' wrapper, so that both
legalizations of the stage use ``VDEC_DPL_ARGS`` and the fences (the
partition, with no fences and no ``VDEC_DPL_ARGS``, keeps the stock call).
The detailed route of this global route has not run yet; ``make signoff``
from a clean checkout is its first run.

Second probe, from synthesis on the current flow
------------------------------------------------

The top's flow from synthesis to global route on commit a3a105d, with the
views of the partition's database of record (the ECO with the antenna
loop) and the scan ports buffered in the stitch, in its own folder
(``build/flow/vdec_top_next``) at 5 threads beside ``make signoff``. The
stitch added 28 scan port buffers; after the tree setup read -0.051 ns on
8 endpoints and hold was met with 3,103 buffers. The global route left 417
overflows (Metal2 69, Metal3 56, Metal4 105, Metal5 137, TopMetal1 50),
and its stage took 43 minutes::

    [INFO RSZ-0038] Inserted 361 buffers in 402 nets.
           0* | ... |   -1.526 |     -311.0 |     -245.2 |    789 | u_pbuf/g_pair\[3\].u_pair/u_sram_a/core_wmask_q\[46\]
         206* | ... |   -0.329 |     -266.8 |      -21.7 |    789 | u_fmt/pointer_q\[65\]$_DFFE_PN0P_/D
    [INFO RSZ-0046] Found 280 endpoints with hold violations.
        final |       6 |       2 |            0 |    +0.1% |  -0.304 |  -0.304 | u_pbuf/g_pair[2].u_pair/u_sram_a/bist_din_q[58]$_DFF_PN0_/SCD
    [INFO RSZ-0032] Inserted 2 hold buffers.

Setup came to -0.329 ns as in the first probe, but the hold repair left
one scan input of a bank wrapper's BIST data register 0.304 ns short with
two buffers inserted, where the first probe met hold; why the repair
stopped there has not been read yet. The detailed route of this database
was not run.

The second probe's hold endpoint
--------------------------------

Read on the second probe's databases (``build/flow/vdec_top_next``,
``report_checks -format full_clock_expanded`` at the fast corner, global
route parasitics for ``5_1_grt.odb``, placement estimates for
``4_cts.odb``). The path is one register to the next on a scan chain
inside the bank wrapper, ``rdata[56]`` to ``bist_din_q[58]/SCD``, with no
cell between. After the tree it met hold by 0.178 ns; after global route
it failed by 0.303 ns because the capture register's clock came 0.36 ns
later::

    4_cts    clkbuf_8_135_0_clk_regs/X  6 loads 0.149 pF   leaf_1320 delay 0.239 ns  capture clock 2.200 ns
    5_1_grt  clkbuf_8_135_0_clk_regs/X  6 loads 0.380 pF   leaf_1320 delay 0.719 ns  capture clock 2.563 ns

The tree net ``clknet_8_135_0_clk_regs`` runs from its driver at
(1,392, 1,293) um to six leaf buffers at y = 824 to 854 um, across a
macro of the precinct column. Its guides in the global route go west
along Metal3 and Metal5 to x = 864 um and come down on Metal2 to Metal4
beside the column, about 1.1 mm of extra wire: with nothing but
TopMetal1 running vertically over the macros, the congestion passes moved
the tree net round the column.

The stage's hold repair tried the endpoint in every pass. With the
repairer's debug output on (``set_debug_level RSZ repair_hold 3``,
standalone on ``5_1_grt.odb``), it inserted a buffer in front of the one
pin and took it back each time, with and without
``-allow_setup_violations``::

    [DEBUG RSZ-repair_hold]  u_pbuf/g_pair[2].u_pair/u_sram_a/rdata[56]$_DFFE_PN0P_/Q hold_slack=-0.284/-0.303 setup_slack=7.736/7.761 fanouts=1
    [DEBUG RSZ-repair_hold]  insert hold10976
    [DEBUG RSZ-repair_hold] inserted 0

The repairer's source (``RepairHold.cc``, OpenROAD repository) restores
its journal when the driver's slew after the insertion is greater than
before, whatever the setup slack; the driver, a register output, also
feeds the read path, and the buffer's input loads it a little more than
the scan pin did. The repair does not try a different cell there.

Fallback after the repair
~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/scripts/hold_fallback.tcl``, the top's ``POST_GLOBAL_ROUTE_TCL``:
each endpoint that still fails hold after the stage's repair gets a chain
of ``sg13g2_dlygate4sd3_1`` cells in front of its own pin, one per
0.25 ns of shortfall, when its setup slack can take one nanosecond per
cell (one cell gave 0.300 ns of hold at the fast corner and cost 0.794 ns
of setup at the slow corner on this endpoint); the others are listed.
The chain is made with database edits, since ``insert_buffer`` stopped on
a division by zero in the placer it legalizes through, and the timer's
``make_net`` left a net that ``connect_pin`` could not find by name,
which disconnected the scan pin (the report to it found no path). The
script therefore ends with a check that every edited pin still has a
timed path.

Standalone trials on a copy of ``5_1_grt.odb`` (4 threads, the stage's
global route loaded from the database rather than made in the session):

* one cell per round at the stage's 30 ps margin: the first round took the
  scan input to -0.003 ns and the second to met, and the second round's
  incremental route stopped with ``GRT-0183`` (heap underflow during 3D
  maze routing, a router fault reported upstream for IHP designs after
  antenna repair);
* chains at the 30 ps margin (five endpoints, three of them inside the
  margin): the incremental route stopped with ``GRT-0183`` in the first
  round, on ``u_pbuf/g_pair[2].u_pair/_0092_``.

The fallback therefore takes only endpoints that fail hold (its own margin
``VDEC_HOLD_FALLBACK_MARGIN``, 0 by default) and sizes the chain in one
round.

In the stage itself
~~~~~~~~~~~~~~~~~~~

The whole global-route stage again from the second probe's tree
(``4_cts.odb`` of ``build/flow/vdec_top_next``, copied to a folder of its
own), at 4 threads, with the script as ``POST_GLOBAL_ROUTE_TCL`` and
``TNS_END_PERCENT=10`` as ``make top-route`` sets it. A first attempt
stopped at the hook (the stage sources it inside a procedure, so the
script's settings were not global; they are now). The second ended in
46 minutes::

    Total  ... 417 overflows (Metal2 69, Metal3 56, Metal4 105, Metal5 137, TopMetal1 50)
    final | ... |   -0.270 |  -265.1 |  -0.5 |  4 | u_unpack/u_count/err_length$_DFF_PN0_/D
    final |       6 |       2 |            0 |    +0.1% |  -0.304 |  -0.304 | u_pbuf/g_pair[2].u_pair/u_sram_a/bist_din_q[58]$_DFF_PN0_/SCD
    [INFO FLW-0803] Hold fallback round 1: 2 x sg13g2_dlygate4sd3_1 before u_pbuf/g_pair[2].u_pair/u_sram_a/bist_din_q[58]$_DFF_PN0_/SCD (hold -0.304, setup 7.736 ns)
    [INFO FLW-0801] Hold fallback round 2: no endpoint under the margin of 0.0 ns
    [INFO FLW-0804] Hold fallback: 2 delay cells inserted
    worst slack min 0.01
    Took 50 seconds: source .../hold_fallback.tcl

The global route and the repair came out as in the second probe (the
same 417 overflows; setup -0.270 ns at 4 threads against -0.329 ns at 5),
and the incremental route inside the stage, where the stage's own route
is in the session, took the two new nets without the fault the
standalone trials met. Hold is met on the global route's parasitics. The
detailed route of this database was not run.

The script's last check was run once on a spoilt copy (the chain's first
input left open, no incremental route, placement parasitics) standalone
on the second probe's ``5_1_grt.odb``, and stopped the run as it should::

    [ERROR FLW-0805] Hold fallback: no timed path to u_pbuf/g_pair[2].u_pair/u_sram_a/bist_din_q[58]$_DFF_PN0_/SCD after the edit

The same trial showed that a slack printed as -0.000 ns gave a chain of
no cells (three endpoints in its second round, on placement parasitics);
such an endpoint now gets one cell.

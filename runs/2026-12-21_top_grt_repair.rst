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

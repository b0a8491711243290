Top placement within 5% of the period
=====================================

The top's placement record ended at -4.01 ns on the precinct buffer's
arbitration cone: the wrappers' ``hold`` flops in the bank channels, the
arbiters west of the column, and the grant back to the macro pins in the
same cycle. Three changes, each judged at placement with
``make -f flow/flow.mk top-place top-repair`` (8 threads) and read with
``paths-vdec_top``, brought the top within the 5% gate.


Changes
-------

The 1P wrapper now registers each granted request beside its macro, and the
buffer keeps its own copy of ``hold`` next to the arbiters (commit
04cfa19). No path crosses the column twice in a cycle any more. Reads take
one cycle more, which the vertical step's readers absorb with one more
entry (see the design review's section on the registered bank requests).

The partition had sat 20 um east of the column, a gap without rows, so all
of the buffer's client nets ran round its north end, and the placer put
the queues and arbiters there, up to 1,400 um from the banks. It now fills
the south-east corner of the core, and the strip of about 160 um between
the column and the partition holds the queues and arbiters (commit
978f959). The pins of the pixel stream moved to the east edge above the
partition and the scan pins to the south edge west of it.

Hold repair is left to the tree step. With ideal clocks the SRAM inputs
miss hold by up to 0.63 ns, which their early clock branch removes, and
the 2,091 hold buffers inserted at placement overfilled the bank channels
so that detailed placement failed (``DPL-0036``).


Results
-------

Slow corner, ideal clocks, 5% derates and 0.25 ns of setup uncertainty, scan
flops in. The first column is the placement record's run.

================================ ============= ============= ============= =============
figure                           5812599       04cfa19       corner        corner, new
                                                             partition     partition view
================================ ============= ============= ============= =============
WNS at detailed placement (ns)   -4.01         -3.60         -2.73         -2.73
TNS at detailed placement (ns)   -1,385        -1,863        -818          -818
WNS after setup repair (ns)      stalled       not run       -0.06         -0.05
TNS after setup repair (ns)      stalled       not run       -0.55         -0.52
================================ ============= ============= ============= =============

The last column is the placement of record (partition view 1,213.92 x
1,451.52 um from its tree run, flow commit 978f959). The report's lines::

    worst slack max -0.05
    tns max -0.52
    figure cells 67515
    figure cell_area_um2 1211843
    figure utilization_pct 67.9

The worst path is now the unpacker's group loop, with no long wire in it,
and the next are the bank request flops::

    Startpoint: u_unpack/u_count/nibble[1]$_DFFE_PN0P_
    Endpoint: u_unpack/u_count/err_length$_DFF_PN0_
       0.40    0.40 v u_unpack/u_count/nibble[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
       ...     40 cells of the length check, fanout buffers included
       0.21    7.73 v u_unpack/u_count/_05755_/Y (sg13g2_a21oi_2)
      -0.05   slack (VIOLATED)

    u_pbuf/g_pair[2].u_pair/u_sram_b/core_wmask_q[23]$_DFF_PN0_/D    -0.04
    u_pbuf/g_pair[2].u_pair/u_sram_b/core_wmask_q[28]$_DFF_PN0_/D    -0.04

The layout picture is ``doc/vdec_top_place.png``. The hold misses at this
stage (-0.64 ns, SRAM inputs) are left to the tree step, as said above.

Top clock tree
==============

The top's tree was built on the placement of record
(``make -f flow/flow.mk top-tree``, 8 threads, partition views from its own
tree run). Three runs were needed before the step passed.


Failed runs
-----------

The first run (one branch for all eight precinct banks, 0.7 ns lead)
repaired setup to -0.271 ns but needed 3,225 hold buffers, most of them on
the bank pins, and detailed placement then failed on 12 cells in the bank
channels (``DPL-0036``). The bank macros' hold time is 0.85 to 1.0 ns at the
slow corner while their setup time is negative (-0.7 ns), and after the
registered requests their inputs come from flops next to the pins, so the
column can lead by more. With ``COLUMN_CLOCK_LEAD`` at 1.2 ns the single
branch led by only 0.24 to 0.54 ns, because its trunk ran 1.8 mm down the
column, and 4,684 hold buffers failed legalization on 44 cells. The
legalization in ``POST_CTS_TCL`` also ran at the stock reach (500 sites,
100 rows), since ORFS drops ``DETAIL_PLACEMENT_ARGS`` outside the
placement stages.

Each bank channel now gets a branch of its own, tapped within 400 um of
its pins (``flow/vdec_top/sram_clock_branches.tcl``), and the tree step
legalizes with the top's own reach (``VDEC_DPL_ARGS``).


Run of record
-------------

The hooks' lines (slow corner)::

    Macro clock branch on delaynet_20_clk, head sg13g2_buf_16: macros at 3.092 to 3.203 ns, registers' mean 3.859 ns, target 3.159 ns (slow)
    Macro clock branch on net7077, head sg13g2_buf_16: macros at 2.149 to 2.149 ns, registers' mean 3.859 ns, target 1.239 ns (slow)
    Macro clock branch on clknet_4_8_0_clk_regs, head sg13g2_buf_16: macros at 3.169 to 3.169 ns, registers' mean 3.866 ns, target 2.666 ns (slow)
    Macro clock branch on clknet_1_0_2_clk_regs, head sg13g2_buf_2: macros at 1.854 to 1.854 ns, registers' mean 3.867 ns, target 2.667 ns (slow)
    Macro clock branch on clknet_4_10_1_clk_regs, head sg13g2_buf_16: macros at 3.285 to 3.285 ns, registers' mean 3.868 ns, target 2.668 ns (slow)
    Macro clock branch on clknet_5_5_1_clk_regs, head sg13g2_buf_16: macros at 3.552 to 3.552 ns, registers' mean 3.869 ns, target 2.669 ns (slow)
    axil_clk: 3 delay cells, registers 0.013 ns behind clk's mean (slow)

The first line is the west zone (FIFO pair and count store, 0.66 to 0.77 ns
ahead), the second the partition, the next four the bank channels. The
channels lead by 0.70, 2.01, 0.58 and 0.32 ns. No tap near the pins gave
the 1.2 ns asked for, since the tree's levels near a channel lie a buffer
delay or more apart, and hold repair makes up the rest.

The partition's pin sees the edge at 2.149 ns against the 1.239 ns asked
for, so its registers lag the top's by about 0.9 ns. The branch is one
head buffer and one long trunk from a tap near the root, and no tap with
room for a load gave an earlier edge. The partition's port budgets leave
room for it: its outputs gain and its inputs lose 0.9 ns against the
budgets, and setup repair met every port path.

================================ ================= ================= =================
figure after the tree's repair   one column branch one column branch per-channel
                                 (0.7 ns)          (1.2 ns)          branches
================================ ================= ================= =================
worst setup slack (ns)           -0.271            -0.270            -0.276
failing endpoints                1                 3                 1
hold buffers                     3,225             4,684             1,758
detailed placement               failed (12)       failed (44)       passed
================================ ================= ================= =================

The one failing endpoint is the partition's ``scan_en`` input, which the
flow SDC times as a static input at 0 ns and both sign-off modes hold
constant. AXI clock balancing put three ``sg13g2_dlygate4sd3_1`` at the
``axil_clk`` port, which brought the AXI registers from 2.7 ns ahead of the
core registers (the earlier tree, -2.26 ns of hold on the acknowledge
synchronizers) to 0.013 ns behind them.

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

The run of record is on the placement with the column 150 um further west
(commit 1d20357 and later, see the top routing run record), after one more
fix: a bank branch had been hung on a net of ``axil_clk``'s tree, so the
hook now taps only the macros' own clock. The hooks' lines (slow corner)::

    Macro clock branch on delaynet_19_clk, head sg13g2_buf_16: macros at 3.052 to 3.162 ns, registers' mean 3.789 ns, target 3.089 ns (slow)
    Macro clock branch on net7039, head sg13g2_buf_16: macros at 2.159 to 2.159 ns, registers' mean 3.790 ns, target 1.170 ns (slow)
    Macro clock branch on clknet_7_61_0_clk_regs, head sg13g2_buf_16: macros at 3.775 to 3.775 ns, registers' mean 3.796 ns, target 2.596 ns (slow)
    Macro clock branch on clknet_2_1_0_clk_regs, head sg13g2_buf_2: macros at 2.331 to 2.331 ns, registers' mean 3.796 ns, target 2.596 ns (slow)
    Macro clock branch on clknet_8_189_0_clk_regs, head sg13g2_buf_16: macros at 3.927 to 3.927 ns, registers' mean 3.797 ns, target 2.597 ns (slow)
    Macro clock branch on clknet_7_88_0_clk_regs, head sg13g2_buf_16: macros at 3.777 to 3.777 ns, registers' mean 3.797 ns, target 2.597 ns (slow)
    axil_clk: 3 delay cells, registers 0.231 ns behind clk's mean (slow)

The first line is the west zone (FIFO pair and count store, 0.63 to 0.74 ns
ahead), the second the partition, the next four the bank channels. Only
one channel got an early edge (1.47 ns ahead). The other three tapped
leaf-level nets, because within 400 um of a channel the tree has no net
earlier than about 3.7 ns, and one of them is even 0.13 ns late. Hold
repair made up the difference at the bank pins. This is the weakest part
of the tree: a branch for each channel needs its own repeated trunk from an
early tap, which the hook does not build yet.

The partition's pin sees the edge at 2.159 ns against the 1.170 ns asked
for, so its registers lag the top's by about 1.0 ns. The branch is one
head buffer and one long trunk from a tap near the root, and no tap with
room for a load gave an earlier edge. Setup repair met every port path of
the partition at the top with this lag.

================================ ================= ================= =================
figure after the tree's repair   one column branch one column branch per-channel
                                 (0.7 ns)          (1.2 ns)          branches, column
                                                                     150 um west
================================ ================= ================= =================
worst setup slack (ns)           -0.271            -0.270            -0.057
failing endpoints                1                 3                 14
hold buffers                     3,225             4,684             3,202
detailed placement               failed (12)       failed (44)       passed
================================ ================= ================= =================

The failing endpoints are the bank read-capture flops (``rdata``) of the
late channels, whose macros now launch late. The AXI clock balancing put
three ``sg13g2_dlygate4sd3_1`` at the ``axil_clk`` port, which brought the
AXI registers from 2.7 ns ahead of the core registers (the earlier tree,
-2.26 ns of hold on the acknowledge synchronizers) to 0.23 ns behind them.

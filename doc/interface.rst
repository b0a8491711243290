Sivash-VDEC interface
=====================

This page describes what is seen at the block's ports: the signals, the
register map, and the outcome wherever two requests can meet on one address
or resource. The codestream syntax and the decoding itself are in the
specification.

Ports
-----

==================== ===== ====== ========= =========================================
port                 dir   width  clock     meaning
==================== ===== ====== ========= =========================================
clk                  in    1                core clock, 120 MHz
axil_clk             in    1                ``clk`` divided by two, rising edges aligned
rst_n                in    1      async     core reset, active low
axil_rst_n           in    1      async     register block reset, active low
cs_data              in    64     clk       codestream word
cs_valid             in    1      clk       word valid
cs_sop               in    1      clk       word is a picture's first word
cs_ready             out   1      clk       word accepted when valid and ready
m_axis_tdata         out   40     clk       two pixels: Cb, Y0, Cr, Y1 from bit 0
m_axis_tvalid        out   1      clk       beat valid
m_axis_tready        in    1      clk       beat accepted when valid and ready
m_axis_tlast         out   1      clk       last beat of a line
m_axis_tuser         out   1      clk       first beat of a picture
s_axil_awaddr        in    12     axil_clk  write address
s_axil_awvalid       in    1      axil_clk
s_axil_awready       out   1      axil_clk
s_axil_wdata         in    32     axil_clk
s_axil_wstrb         in    4      axil_clk
s_axil_wvalid        in    1      axil_clk
s_axil_wready        out   1      axil_clk
s_axil_bresp         out   2      axil_clk  always OKAY
s_axil_bvalid        out   1      axil_clk
s_axil_bready        in    1      axil_clk
s_axil_araddr        in    12     axil_clk
s_axil_arvalid       in    1      axil_clk
s_axil_arready       out   1      axil_clk
s_axil_rdata         out   32     axil_clk
s_axil_rresp         out   2      axil_clk  always OKAY
s_axil_rvalid        out   1      axil_clk
s_axil_rready        in    1      axil_clk
bist_en              in    1      clk       BIST owns the memories, core stalled
bist_sel             in    4      clk       macro, see below
bist_men             in    1      clk       access enable
bist_wen             in    1      clk       write
bist_ren             in    1      clk       read
bist_addr            in    9      clk
bist_din             in    64     clk
bist_bm              in    64     clk       bit write mask
bist_dout            out   64     clk       read data, 5 cycles after the request
scan_en              in    1                scan shift enable
scan_mode            in    1                test mode, resets and synchronizers bypassed
scan_in              in    16               chain inputs
scan_out             out   16               chain outputs
==================== ===== ====== ========= =========================================

Codestream port
---------------

A word moves in a ``clk`` cycle where ``cs_valid`` and ``cs_ready`` are
both high. ``cs_ready`` comes straight from a flop. It is low while the
core is in reset, while the FIFO is full, while a marked word waits in the
skid buffer because four picture starts are held in the FIFO (that word and
the one after it are accepted before ``cs_ready`` falls), and around a BIST
session as given under SRAM BIST. After a core reset, and after an abort, words are accepted and
dropped until the next marked word. A word offered in the first cycle after
the core reset ends is accepted if ``cs_ready`` is high in that cycle; the
testbench run ``core_reset`` checks that such a marked word starts a
picture.

Pixel port
----------

AXI4-Stream rules apply: once ``m_axis_tvalid`` is high, it and the beat
stay unchanged until the beat moves. ``m_axis_tready`` drives only the
enables of a two-entry skid buffer, so a beat can be taken in the first
cycle it is offered. A picture of ``H`` lines is ``H * W / 2`` beats with
``m_axis_tuser`` on its first beat and ``m_axis_tlast`` on every
``W/2``-th. ``m_axis_tvalid`` is low while the core is in reset. After an
abort the two beats in the skid buffer, if any, are still sent; a picture
may therefore end early, without its last ``tlast``, and the next picture
starts with ``tuser``. During BIST the beats already formed may still
leave.

Registers
---------

The slave decodes address bits 11:2; bits 1:0 are ignored. Every response
is OKAY, including those to unmapped addresses, which read as zero and
ignore writes.

======= ========== ===== ============ ===========================================
offset  name       type  reset        contents
======= ========== ===== ============ ===========================================
0x000   ID         RO    0x56444543   fixed
0x004   VERSION    RO    0x0000_01NN  bits 7:0 ``N_LANES``, bits 15:8 1
0x008   WIDTH      RW    0x780        bits 15:0, ``W`` of the next picture
0x00C   HEIGHT     RW    0x438        bits 15:0, ``H`` of the next picture
0x010   STATUS     W1C   0            error flags, below
0x014   PICTURES   RO    0            bits 15:0, pictures whose last beat left
======= ========== ===== ============ ===========================================

Unused bits read as zero. Byte strobes select the bytes written of WIDTH
and HEIGHT; a STATUS bit is cleared when it is written as one under its
strobe.

===== ============ ==============================================================
bit   flag         set when
===== ============ ==============================================================
0     MARKER       a marker is missing or a picture is truncated
1     SIZE         the picture header's size differs from WIDTH/HEIGHT or is
                   illegal
2     LENGTH       a subpacket or precinct length does not match
3     COUNT        a bitplane count lies outside 0 to 15
4     SIGN         a packet carries a separate sign subpacket
5     SATURATE     a lifted value saturated
6     CORE_RESET   the register block, out of reset, sees the core in reset
===== ============ ==============================================================

Every flag but SATURATE and CORE_RESET comes with an aborted picture.
CORE_RESET is also set after power-on when the core reset is released after
the register block's, so software clears STATUS once both are out of
reset.

Access order
~~~~~~~~~~~~

* AW and W may come in either order or together. The register takes the
  written value at the edge after the one that accepts the later of AW and
  W, and BVALID rises at that same edge. A read accepted at that edge or
  earlier returns the old value. A second write is not accepted until B
  has moved.
* A read returns the register as it was in the cycle in which AR was
  accepted. R follows one cycle later; a second read is not accepted until
  R has moved.
* A read and a write of the same register accepted in one cycle: the read
  returns the value before the write.
* A STATUS event and a clearing write of the same bit in one cycle: the
  bit stays set.
* A flag or a picture shows in STATUS or PICTURES at most 24 ``clk``
  cycles after its event (the error, or the picture's last beat), and the
  events held during an AXI reset at most 28 ``clk`` cycles after the
  release of ``axil_rst_n``, counted to the cycle that accepts the read
  which returns it.
* WIDTH and HEIGHT are read by the core at a picture start. A write that
  completes (B valid) before the picture's first word is offered applies
  to that picture. A write during a picture applies to the next one; the
  order between a write and a picture start that meet within a few cycles
  is free.

Resets
~~~~~~

A core reset alone loses every picture already accepted, keeps the
registers and sets CORE_RESET. Events in flight towards the register block
when the core reset asserts are lost. The working size returns to 1920 x
1080.

An AXI reset alone returns every register to its reset value, including
STATUS and PICTURES. The core finishes the picture in flight with the size
it had loaded; events raised during the AXI reset are held by the core and
counted once the register block leaves reset. An event raised within 8
``clk`` cycles before the AXI reset asserts may also be counted after the
release. A core reset that begins and ends while the register block is in
reset does not set CORE_RESET.

A picture that starts while the register block is in reset is checked
against the size the core already holds. A picture that starts after the
reset is checked against the reset values of WIDTH and HEIGHT, so software
writes them again before offering it; near the release the order is free.

SRAM BIST
---------

========= ==========================================
bist_sel  macro
========= ==========================================
0 to 3    precinct buffer half A, banks 0 to 3
4 to 7    precinct buffer half B, banks 0 to 3
8, 9      codestream FIFO, bits 31:0 and 63:32
10        bitplane-count store
11 to 14  row store macros 0 to 3 (in ``vdec_idwt``)
15        none
========= ==========================================

Every BIST input is sampled on every ``clk`` edge. An access is a sampled
cycle with ``bist_en`` and ``bist_men`` high. With ``bist_wen`` it writes
the bits of ``bist_din`` whose ``bist_bm`` bit is 1 at ``bist_addr`` of the
selected macro; with ``bist_ren`` it reads. A read's data is on ``bist_dout`` from 5 cycles
after the sampling edge until the next read's data replaces it; the data
path follows the select of the read itself, so changing ``bist_sel`` after
a read does not change what it returns. With both ``bist_wen`` and
``bist_ren`` the read returns the data just written. The 32-bit macros use
bits 31:0 of ``bist_din``, ``bist_bm`` and ``bist_dout`` (bits 63:32 of the
data read are zero), and the 256-word FIFO macros ignore address bit 8.

An access sampled in the cycle in which ``bist_en`` or ``bist_sel``
changes, or in the cycle after, is dropped. Those are the wrappers' guard
cycles, in which a precinct bank may still perform the core's last request.

The core stalls from the first sampled ``bist_en`` until two cycles after
the first sampled low. Memory reads already issued by the core complete.
``cs_ready`` falls at the second edge after the edge that samples
``bist_en`` high, so up to two more words are accepted, which wait in the
skid buffer until BIST ends. It rises again at the fourth edge after the
edge that samples ``bist_en`` low. After a core reset that ends while
``bist_en`` is high, the first edge after the reset counts as the edge
that samples it high. Decoding continues after
BIST where it stopped, so a BIST session in mid-traffic must leave the
contents it found; a session that writes is run with the decoder idle.

Precinct buffer arbitration
---------------------------

The dequantizer and the transform meet on the banks of a half. Their
order on one word is fixed by the scoreboard of the specification: a
dequantizer write to a region waits for every read of the row or of
``x[2n-2]`` that it would overwrite. Between requests to different words of
one bank the order is round robin and is free as seen at the ports.

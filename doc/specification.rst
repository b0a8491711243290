Sivash-VDEC specification
=========================

Sivash-VDEC decodes one 4:2:2 10-bit wavelet-coded video stream, up to
1920 samples wide, at a 120 MHz core clock in IHP SG13G2. Compressed
64-bit words enter on the west edge, pass a codestream FIFO, a header
parser, a group unpacker and a four-lane dequantizer, and are written into
a ping-pong precinct buffer. The inverse wavelet transform (one vertical and
five horizontal 5/3 levels) works on the buffer in place, and the output
formatter reads finished rows back and sends them east as AXI4-Stream
video, two pixels a beat. A 60 MHz AXI4-Lite slave on the north edge holds
the picture size and the error flags.

The codestream is a JPEG XS style syntax of our own, described below. The
reference model (``model/vdec_model.py``) implements exactly this document
and is the definition of correct output for the testbench.

.. contents::
   :local:
   :depth: 1


Picture format and transform
----------------------------

A picture is ``W`` luma samples wide and ``H`` lines high, 4:2:2, so each
line holds ``W`` Y samples and ``W/2`` each of Cb and Cr. ``W`` is a
multiple of 64 from 64 to 1920, and ``H`` is even from 2 to 2046.

Sample scale
~~~~~~~~~~~~

A 10-bit sample ``v`` is level-shifted and carried on a 12-bit scale,
``4 * (v - 512)``, which is what a JPEG XS encoder with 8 fractional bits
and a 20-bit transform leaves in the stream after dropping the fraction.
The decoder therefore works on these 12-bit-scale integers throughout, and
the formatter returns to 10 bits with rounding:

``out = clip(((x + 2) >>> 2) + 512, 0, 1023)``

Every stored value is a 16-bit signed integer, and the transform has no
fractional bits. This departs from the standard's default precision, which
would need 20-bit values in slots that hold 16 bits.

Precincts and bands
~~~~~~~~~~~~~~~~~~~

A precinct is two picture lines (``2n`` and ``2n+1``). The forward
transform, as the model's encoder applies it, is:

1. Vertical 5/3 on each column over the whole picture height, giving a low
   row ``L`` and a high row ``H`` for each precinct.
2. Horizontal 5/3 level 1 on both rows of each component.
3. Horizontal levels 2 to 5 on the low half of row ``L`` only.

Each component of a precinct therefore has eight bands. With ``w`` the
component's width (``W`` for Y, ``W/2`` for Cb and Cr):

==== ===== =========== =========
line band  name        length
==== ===== =========== =========
0    0     LL5         w/32
0    1     HL5         w/32
0    2     HL4         w/16
0    3     HL3         w/8
0    4     HL2         w/4
0    5     HL1         w/2
1    6     LH1         w/2
1    7     HH1         w/2
==== ===== =========== =========

Band index ``b`` of component ``c`` (0 Y, 1 Cb, 2 Cr) is the global band
``8c + b`` in the weights table.

Lifting
~~~~~~~

All shifts are arithmetic (floor). For a signal of even length ``2m``
split into ``s[0..m-1]`` and ``d[0..m-1]``, the forward step is::

    d[i] = x[2i+1] - ((x[2i] + x[2i+2]) >> 1)        x[2m] = x[2m-2]
    s[i] = x[2i]   + ((d[i-1] + d[i] + 2) >> 2)      d[-1] = d[0]

and the inverse step, which the decoder runs, is::

    x[2i]   = s[i] - ((d[i-1] + d[i] + 2) >> 2)      d[-1] = d[0]
    x[2i+1] = d[i] + ((x[2i] + x[2i+2]) >> 1)        x[2m] = x[2m-2]

Vertically the signal is a column over the picture height, with
``s[n] = L`` and ``d[n] = H`` of precinct ``n``. The decoder outputs rows
``x[2n-1]`` and ``x[2n]`` when precinct ``n`` arrives, using the stored
``d[n-1]`` and ``x[2n-2]``. Precinct 0 gives row 0 alone, and after the last
precinct ``N-1`` the last row is ``x[2N-1] = d[N-1] + x[2N-2]``.

Every result of a lifting step saturates to ``[-32768, 32767]``; the sums
inside a step are kept at full width. A saturation sets the SATURATE error
flag but does not stop decoding. Only real positions count: the padding
positions of a component (see the buffer layout) pass through the vertical
step with stale contents and never raise SATURATE.

Growth bound
~~~~~~~~~~~~

Level-shifted inputs lie in ``[-2048, 2044]``. The low-pass filter of the
5/3 pair has an absolute tap sum of 1.5 and the high-pass one of 2, plus at
most one unit of rounding. The largest band is HL5, reached through one
vertical and four horizontal low-pass steps and one high-pass step:
``2048 * 1.5**5 * 2 = 31,104``, below 32,767. LL5 reaches 23,328 and every
intermediate row of the inverse reproduces a forward value, so a lossless
stream never saturates. A quantized stream adds at most half a
quantization step to each coefficient, and a value pushed past the range
saturates and is flagged.


Codestream
----------

The codestream is a sequence of 64-bit words. Bits are read from bit 63
down to bit 0 of each word, then on into the next word. Every header and
every subpacket starts on a word boundary; a subpacket's unused tail bits
are zero and are not checked.

A picture is: picture header, then for each slice a slice header followed
by the slice's precincts, then an end word. The first word of a picture is
marked by ``cs_sop`` on the interface; pictures are whole words, so the
next picture starts on the next word.

Picture header (7 words)
~~~~~~~~~~~~~~~~~~~~~~~~

========== ======== =========================================
word       bits     field
========== ======== =========================================
0          63:48    ``0xFF10``, start of picture
0          47:32    ``W``
0          31:16    ``H``
0          15:8     slice height in precincts, 1 to 255
0          7:0      zero
1 to 6     see text weights table, 24 entries of 16 bits
========== ======== =========================================

Entry ``k`` of the weights table is in word ``1 + k/4``, bits
``63-16*(k%4)`` down to ``48-16*(k%4)``. Its bits 15:12 are the band gain
``G`` and bits 7:0 the band priority ``P``; bits 11:8 are zero.

Slice header (1 word)
~~~~~~~~~~~~~~~~~~~~~

Bits 63:48 are ``0xFF20`` and bits 47:32 are the slice index, counting from
0 in each picture. The other bits are zero. A picture has
``ceil((H/2) / slice_height)`` slices, and every slice but the last holds
``slice_height`` precincts.

Precinct header (1 word)
~~~~~~~~~~~~~~~~~~~~~~~~

======= ====================================================
bits    field
======= ====================================================
63:40   ``Lprc``, words in the precinct after this header
39:35   quantization ``Q``, 0 to 31
34:27   refinement ``R``, 0 to 255
26:0    zero
======= ====================================================

Six packets follow, in this order: line 0 of Y, Cb, Cr, then line 1 of Y,
Cb, Cr. ``Lprc`` must equal the sum over the six packets of
``1 + Lcnt + Ldat + Lsgn``.

Packet (header, count subpacket, data subpacket)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======= ====================================================
bits    field
======= ====================================================
63:48   ``Lcnt``, words of the count subpacket
47:32   ``Ldat``, words of the data subpacket
31:16   ``Lsgn``, words of a separate sign subpacket; must be 0
15      count mode: 0 raw, 1 vertical prediction
14      significance coding on
13:0    zero
======= ====================================================

A packet covers the bands of one line of one component. Each band is cut
into groups of four consecutive coefficients, starting at the band's
first coefficient; a band whose length is not a multiple of four ends in a
partial group padded with zero coefficients. The packet's groups are its
bands' groups in band order, ``G`` groups in all.

Truncation
~~~~~~~~~~

Each precinct gives every band ``b`` a truncation::

    T[b] = clamp(Q - G[b] - (P[b] < R ? 1 : 0), 0, 15)

Count subpacket
~~~~~~~~~~~~~~~

The bitplane count ``M`` of a group is the number of bits of the largest
magnitude in it, 0 to 15. Counts are coded group by group:

* Raw mode: ``M`` as 4 bits.
* Vertical prediction: ``delta = M - pred`` where ``pred`` is the count of
  the same group (same packet index, same group index) in the previous
  precinct of the slice, and 0 in a slice's first precinct. ``delta`` is
  mapped to ``z = 2*delta`` when ``delta >= 0`` and ``z = -2*delta - 1``
  otherwise, and written as ``z`` one bits followed by a zero bit. A count
  outside 0 to 15 is a COUNT error.
* Significance coding: before groups ``0, 8, 16, ...`` of the packet one
  flag bit is read. A flag of 1 means that none of the (up to eight) groups
  of that run carries a coded count: their count is 0 in raw mode and
  ``pred`` in vertical mode. A flag of 0 means the run's counts follow as
  usual.

The count subpacket must end in its last word: the bits consumed, rounded
up to words, equal ``Lcnt``, else a LENGTH error.

Data subpacket
~~~~~~~~~~~~~~

For each group the number of coded bitplanes is ``B = max(M - T, 0)``. A
group with ``B = 0`` takes no bits. Otherwise it takes ``4*B`` magnitude
bits, plane by plane from the most significant, each plane holding one bit
of coefficients 0, 1, 2 and 3 in that order, then four sign bits for
coefficients 0 to 3 (1 is negative). The sign of a zero magnitude is
ignored. A group therefore takes at most 64 bits. The data subpacket must
end in its last word, as above.

Dequantization
~~~~~~~~~~~~~~

A coded magnitude ``a`` (``B`` bits) gives::

    v = 0                                         when a = 0
    v = (a << T) + (T > 0 ? 1 << (T-1) : 0)       otherwise
    coefficient = sign ? -v : v

Since ``a < 2**(15-T)``, ``v`` is at most ``32768 - 2**(T-1)`` and always
fits, so the dequantizer needs no saturation.

End of picture
~~~~~~~~~~~~~~

The word after the last precinct has ``0xFF11`` in bits 63:48; bits 47:0
are reserved and not checked.

Errors
~~~~~~

=========== =====================================================
flag        cause
=========== =====================================================
MARKER      a picture, slice or end marker is not where expected
SIZE        the header's ``W`` or ``H`` differs from the registers,
            or is not a legal size
LENGTH      a subpacket or precinct length does not match
COUNT       a decoded count lies outside 0 to 15
SIGN        a packet has ``Lsgn`` other than 0
SATURATE    a dequantized or lifted value saturated
=========== =====================================================

Every error but SATURATE aborts the picture. The core drops all work in
flight and resumes at the next picture start, which is the first word
marked with ``cs_sop`` after the aborted picture's own first word. Words in
the FIFO before it are dropped, and if it has not arrived yet, input words
are dropped until it does. Beats already presented on the pixel port are
completed, so the pixel port shows a prefix of the aborted picture's rows,
and then the next picture starting with ``m_axis_tuser``.

A marked word is legal only as a picture's first word. Any reader that
reaches the next picture's marked word while the current picture is still
being parsed, or a data segment that skips over it, raises MARKER: this is
how a truncated picture is found, and decoding resumes at that word. When a
picture holds more than one fault, which flag is raised is not defined,
since the readers run apart; each testbench case holds one fault. A wrong
``Lcnt`` raises one or more of LENGTH, MARKER, COUNT and SIGN.

A core reset empties the FIFO, so every picture whose first word was
accepted before the reset ended is lost, and the core waits for the next
marked word on the port.

Words between a picture's end word and the next marked word are skipped
without a flag. Reserved header bits are not checked. A slice index other
than the next one raises MARKER.

An abort, like a reset, returns every unit to its reset state: the fill
half and the role bits start again from zero, the
buffer's queues are emptied, and no ``rvalid`` returns for a read accepted
before the abort. The only exception is the pixel port's skid buffer, whose
beats (up to two) are still sent.


Precinct buffer
---------------

The buffer has two halves, A and B, each of four banks of one
``RM_IHPSG13_1P_512x64_c2_bm_bist``. A half holds 8,192 16-bit coefficients
at positions ``p`` from 0 to 8191. Position ``p`` lies in word
``w = p >> 2``, lane ``p & 3`` (bits ``16*(p&3)+15 : 16*(p&3)``), bank
``w & 3`` and macro address ``w >> 2``. Precincts alternate between the
halves, starting with A after reset and continuing across pictures.

Regions
~~~~~~~

A half has two regions of 3,848 positions (962 words): region 0 at words 0
to 961 and region 1 at words 962 to 1923. The scratch area, used only by
the transform, is positions 7696 to 8175 (words 1924 to 2043). Because 962
words is two banks apart, the same word offset in the two regions lies in
different banks, which lets the vertical step read and write both rows at
full rate.

Within a region the components follow each other: Y at 0, Cb at ``S(W)``,
Cr at ``S(W) + S(W/2)``, where, with ``P(n)`` the next multiple of 4::

    o1(w) = 2*P(w/32) + P(w/16) + P(w/8) + P(w/4)
    S(w)  = o1(w) + P(w/2)

Inside a component of width ``w``, line 0 bands sit at LL5 0, HL5
``P(w/32)``, HL4 ``2*P(w/32)``, HL3 ``2*P(w/32)+P(w/16)``, HL2
``2*P(w/32)+P(w/16)+P(w/8)`` and HL1 ``o1(w)``. Line 1 bands sit at LH1 0
and HH1 ``o1(w)``. Every band starts on a word, so a group is one word, and
padding positions are written and read like the rest. For ``W = 1920``,
``S(1920) = 1920`` and ``S(960) = 964``, 3,848 in all.

Region roles
~~~~~~~~~~~~

Each half has a role bit ``r``. A precinct writes line 0 into region ``r``
and line 1 into region ``!r``. The transform leaves row ``x[2n]`` in region
``r`` (where it is kept as the next precinct's ``x[2n-2]``) and row
``x[2n-1]`` in region ``!r``. When the half is next filled, the role bit is
inverted, so the new precinct's line 0 lands in the region that held
``x[2n-1]``, which the formatter frees first, and its line 1 in the region
that held ``x[2n]``. Both role bits are 0 after reset, and the dequantizer
and the buffer keep the same copy of them.

Row form
~~~~~~~~

A row of a component is stored split: column ``2i`` at position ``i``
and column ``2i+1`` at ``o1(w) + i``. This is where the level-1 inverse of
each line finds ``s[i]`` and ``d[i]``, so the vertical step works word by
word, and every row written back lands on positions already read.

Scoreboard
~~~~~~~~~~

The dequantizer may write a word of region ``g`` of half ``h`` only when

* the precinct that last occupied the half has been retired by the
  transform,
* the formatter has no unfinished row in region ``g``, and
* if region ``g`` holds the ``x[2n]`` row that the next vertical step still
  reads, that step has already read past the word.

The last condition is a column scoreboard: the vertical step reads
``x[2n-2]`` word by word in increasing order, and the buffer compares the
dequantizer's word offset with the step's read pointer. The testbench
forces the stall by holding ``m_axis_tready`` low.

Bank arbitration
~~~~~~~~~~~~~~~~

Eleven clients share the eight banks. Each has a two-entry request queue
in the buffer with a registered ready, so every signal at a client
boundary is a flop output. A request is performed in queue order; each
bank serves one queue head a cycle, chosen round robin. Read data returns
on the client's ``rvalid``/``rdata`` in request order, five or more
cycles after acceptance. The scoreboard holds a dequantizer request at the
queue head.

========= ========== ====== ===============================================
client    unit       kind   use
========= ========== ====== ===============================================
dq_wr     dequant    write  group words
hl_lo     idwt       read   low band of a horizontal pass
hl_hi     idwt       read   high band of a horizontal pass
hl_wa     idwt       write  horizontal output, even words or even columns
hl_wb     idwt       write  horizontal output, odd words or odd columns
vl_lo     idwt       read   row L of the vertical step
vl_hi     idwt       read   row H of the vertical step
vl_xp     idwt       read   ``x[2n-2]`` from the other half
vl_wl     idwt       write  ``x[2n]``
vl_wh     idwt       write  ``x[2n-1]``, and the last row
fm_rd     fmt        read   finished rows
========= ========== ====== ===============================================


Transform
---------

``vdec_idwt`` takes complete precincts from the buffer in order. A
horizontal engine with ``N_LANES`` lanes runs the horizontal passes of a
precinct, and a separate vertical engine runs the vertical step. The
horizontal engine may start on precinct ``n+1`` while the vertical engine
works on precinct ``n``.

Horizontal passes
~~~~~~~~~~~~~~~~~

A pass reads a low band ``s`` and a high band ``d`` of ``m`` values each
and writes the ``2m`` outputs of one inverse step. Each lane produces one
output a cycle. For each component, with ``c0`` the component's base in
region ``r``, ``c1`` its base in region ``!r`` and ``X`` the scratch base
7696:

====== ================== ======================================= ========================
pass   low                high                                    output
====== ================== ======================================= ========================
L5     LL5 at ``c0``      HL5 at ``c0+P(w/32)``                   LL4, natural, at ``X``
L4     LL4 at ``X``       HL4 at ``c0+2P(w/32)``                  LL3, natural, at ``c0``
L3     LL3 at ``c0``      HL3 at ``c0+2P(w/32)+P(w/16)``          LL2, natural, at ``X``
L2     LL2 at ``X``       HL2 at ``c0+2P(w/32)+P(w/16)+P(w/8)``   LL1, natural, at ``c0``
L1L    LL1 at ``c0``      HL1 at ``c0+o1``                        row L, split, at ``c0``
L1H    LH1 at ``c1``      HH1 at ``c1+o1``                        row H, split, at ``c1``
====== ================== ======================================= ========================

A natural-order output written over its own high band never overtakes the
reads, because output ``p`` lands on high value ``p - offset``, which is
at most ``p/2``; a split output lands exactly on the two values it was made
from. The passes of line 0 only need line 0 to be in the buffer, so the
engine can run them before line 1 arrives.

Vertical step
~~~~~~~~~~~~~

The vertical engine sweeps the region words from 0 to the end of Cr, four
positions a cycle. For each position it reads ``s`` from region ``r``,
``d`` from region ``!r``, ``dp = d[n-1]`` from the row store and, except in
a picture's first precinct, ``xp = x[2n-2]`` from region ``r'`` of the
previous precinct's half. It writes::

    x[2n]   = s - ((dp + d + 2) >> 2)        to region r   (dp = d in the first precinct)
    x[2n-1] = dp + ((xp + x[2n]) >> 1)       to region !r  (not in the first precinct)
    d                                       to the row store

After a picture's last precinct, once the formatter has finished row
``x[2n-1]`` (at once when that precinct is also the first), a second sweep
writes ``x[2n+1] = d + x[2n]`` into region ``!r``.

A word is reserved in cycle ``t`` once its ``s``, ``d`` and ``xp`` wait in
the read FIFOs and both write FIFOs have room for it and for every word
still in the stages. Its ``dp`` is read from the row store in the same
cycle, and the word then moves through four register stages:

====== ==============================================================
cycle  work
====== ==============================================================
t      word reserved, ``dp`` read from the row store
t+1    heads of the read FIFOs taken into registers
t+2    even step, ``d`` written to the row store
t+3    odd step, ``x[2n]`` pushed into its write FIFO
t+4    ``x[2n-1]`` pushed into its write FIFO, its saturation taken
       into ``ev_sat``
====== ==============================================================

Both lifting steps end in a register, so no write FIFO and no saturation
flag is fed from an adder. At ``t+4`` the saturations of both steps reach
``ev_sat``. ``x[2n]`` could be pushed at ``t+2`` straight from the even
step, but it waits a cycle so that it leads ``x[2n-1]`` by one word. A
region holds 962 words (2 mod 4), so with a lead of two the two writes of a
word would land in one bank. With a lead of one they are of opposite
parity, and the workload measured 2,583 samples per kcycle against 2,578
without the lead.

The write FIFOs hold 5 words of ``x[2n]`` and 7 of ``x[2n-1]``. At full
rate three words are in flight ahead of the ``x[2n]`` FIFO and four ahead
of the ``x[2n-1]`` FIFO, so the first has no word of slack and a single
cycle of ``vl_wl_ready`` low stops the next reservation, while the second
absorbs one stalled cycle. The room rule also waits for the row-store
queue to empty and for ``rs_hold`` to fall. Each write FIFO keeps its
oldest word in a register, so the ``vl_wl`` and ``vl_wh`` data leave the
partition straight from flops. A sweep is complete once its last word has
left stage 4. An abort empties stages 1 to 3 and both FIFOs, and a word in
stage 4 in the abort's cycle can still raise SATURATE.

The writes of a word trail its reads, and the reads of word ``j`` use
banks ``(j + 2r) & 3`` and ``(j + 2r + 2) & 3``.

Positions in a component's padding (``w/2`` to ``o1 - 1`` and past ``o1 + w/2``) are swept with whatever they
hold, and their results never raise SATURATE.

Row store
~~~~~~~~~

The four ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros in the partition hold
``d[n-1]`` for all 3,848 positions, two values a word. Position ``p`` is in
macro ``2*((p>>2)&1) + ((p>>1)&1)``, address ``p >> 3``, half-word
``p & 1`` (bits 15:0 for even ``p``). Port A writes and port B reads.

Rows and retirement
~~~~~~~~~~~~~~~~~~~

When a precinct's vertical sweep is complete the engine queues its rows to
the formatter, ``x[2n-1]`` (region ``!r``) and then ``x[2n]`` (region
``r``), or ``x[0]`` alone for the first precinct. It then retires the
precinct to the buffer, except for the last precinct of a picture, which
is retired after its second sweep and the queuing of its last row. Once the
next precinct's vertical sweep has read all of ``x[2n]``, the engine
retires that hold too.

Lane count and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~

A 1920-wide precinct needs 11,280 horizontal outputs: 7,680 from the two
level-1 passes and 3,600 from L5 to L2 (Y 1,800, each chroma 900), so
1,880 cycles with six lanes, plus about 10 cycles of fill for each of the
18 passes. The vertical sweep takes 962 cycles, the formatter 1,920 beats
and the unpacker about 1,925 cycles a precinct.

These do not simply overlap, because a region is only released when the
formatter has finished its row. Line 0 of precinct ``n+1`` can land only
once the formatter is done with row ``x[2n-3]``, and then line 0 (962
cycles at a group a cycle), the 18 passes, the sweep and row ``x[2n+1]``
(960 beats) follow before line 0 of ``n+3`` can land. Bank conflicts on
the half that takes line 0 of the next precinct while the sweep reads
``x[2n-2]`` from it add to that loop. The periods measured with both ports
at full rate on the 1920 x 64 and 1920 x 1080 workloads
(``make workload-lanes``, lane periods run record) are:

======= ==================== =========================== ===================
lanes   cycles a precinct    samples per 1,000 cycles    first beat, cycles
======= ==================== =========================== ===================
5       2,973                2,583 and 2,583             5,092
6       2,876 and 2,879      2,670 and 2,668             4,848
7       2,856 and 2,858      2,689 and 2,687             4,832
8       2,835 and 2,829      2,709 and 2,715             4,771
======= ==================== =========================== ===================

With both ports at full rate, the first beat of a 1920-wide picture leaves
about 5,100 ``clk`` cycles, under three 1080p60 lines, after its first
word. ``N_LANES`` is chosen from these figures and the cell counts, as
recorded in ``runs/``.


Front end
---------

Codestream FIFO
~~~~~~~~~~~~~~~

Two ``RM_IHPSG13_2P_256x32_c2_bm_bist`` side by side form a 256-word FIFO of
64 bits, port A writing and port B reading. ``cs_data`` and ``cs_valid`` go
straight into flops, and ``cs_ready`` comes straight from a flop, through a
two-entry skid buffer. Words are numbered by their stream position modulo
2^16, and word ``q`` sits at address ``q & 255``. Words kept in the FIFO
are numbered from 0 after a core reset, so the first marked word after it
is word 0; words dropped at the port while the core waits for a marked
word get no number.

Two readers share the read port, at most one word a cycle between them:

* the front reader, which the header parser drives. It reads headers and
  count subpackets in stream order and skips data subpackets by
  advancing its pointer by ``Ldat``.
* the data reader, which reads the data subpackets for the unpacker, from
  a queue of segments ``(start, Ldat)`` that the parser fills.

The FIFO keeps the stream positions of up to four marked words; while
four are held it accepts no further marked word. A word is free once both
readers are past it: the free pointer is the data
reader's position while a segment is queued or active, and the front
pointer otherwise. The FIFO accepts a word while fewer than 256 lie between
the free pointer and the write pointer. Because the count subpacket of a
packet is read in full before its data subpacket starts, the oldest pointer
is never held at a packet's start, and a packet of any length flows
through.

Header parser
~~~~~~~~~~~~~

``vdec_hdr`` reads the picture, slice, precinct and packet headers,
forwards each count subpacket word to the unpacker, checks markers and
lengths, and computes the 24 truncations of each precinct. It starts a
picture only after the previous one has left the pixel port. At the
picture header it asks the register block for the size, which is loaded as
described under resets, and compares it with the header.

The truncations of a precinct are ready 3 cycles after its header word is
read, before the first group of the precinct can reach the data pass, so
the refinement value reaches every band within 4 cycles.

Group unpacker
~~~~~~~~~~~~~~

``vdec_unpack`` runs two passes. The count pass decodes one group's count a
cycle from the count subpacket and writes it into the count store; the
data pass decodes one group's magnitudes and signs a cycle from the data
subpacket, using the stored count. The count pass runs up to four
packets ahead of the data pass, so a long count subpacket after a short
data subpacket does not stall the data pass, and the data pass of a packet
starts only when its count pass is complete. A packet with ``Ldat = 0``
has a data segment of no words, and its data pass takes no word.

Each pass has its own 64-bit window and shifter. The count pass's one-cycle
loop is the flag bit, the count decode (a leading-ones count for vertical
mode), its length and the shifter select. The data pass's loop is ``B``
(computed a cycle ahead from the stored count), the length
``4*B + 4*(B>0)`` and the shifter select.

The count store is one ``RM_IHPSG13_2P_512x32_c2_bm_bist``. It holds eight
4-bit counts a word, group ``g`` in bits ``4*(g%8)+3 : 4*(g%8)``. Precinct
parity ``a`` (reset to 0 by a core reset, free after an abort) selects
words ``256*a`` onwards, and packet ``k`` starts at word 0, 60, 91, 122,
182 or 212 of that area. The count pass reads the previous precinct's
counts from the other area for prediction.

The unpacker passes each group to the dequantizer with its line, its word
offset within the region and its truncation.

Dequantizer
~~~~~~~~~~~

``vdec_dequant`` has four lanes, one for each coefficient of a group, and
writes one word a cycle into the buffer through client ``dq_wr``. It keeps
the fill half and the role bits, marks the last word of each precinct, and
passes the first- and last-of-picture flags with it.


Output formatter
----------------

``vdec_fmt`` takes rows from the transform in order. For a row it reads the
three components in the split form and sends ``W/2`` beats of two pixels.
Beat ``k`` holds Cb ``k``, Y ``2k``, Cr ``k`` and Y ``2k+1``, 10 bits each,
Cb in bits 9:0. ``m_axis_tuser`` marks the first beat of a picture and
``m_axis_tlast`` the last beat of each line. The port has a two-entry skid
buffer, so ``m_axis_tready`` drives only flop enables. After a row's last
read has returned, the formatter reports the row done to the buffer and the
transform.


Registers
---------

The AXI4-Lite slave decodes address bits 11:2. Every response is OKAY.
Addresses not listed read as zero and ignore writes. Byte strobes apply to
WIDTH and HEIGHT; STATUS clears the bits written as one under their strobe.

======= ========== ===== ============ ===========================================
offset  name       type  reset        contents
======= ========== ===== ============ ===========================================
0x000   ID         RO    0x56444543   fixed
0x004   VERSION    RO    see text     bits 7:0 ``N_LANES``, bits 15:8 1
0x008   WIDTH      RW    1920         bits 15:0, ``W`` for the next picture
0x00C   HEIGHT     RW    1080         bits 15:0, ``H`` for the next picture
0x010   STATUS     W1C   0            sticky flags, below
0x014   PICTURES   RO    0            bits 15:0, pictures whose last beat left
======= ========== ===== ============ ===========================================

STATUS bits: 0 MARKER, 1 SIZE, 2 LENGTH, 3 COUNT, 4 SIGN, 5 SATURATE,
6 CORE_RESET. A flag set by an event in the same cycle as a clearing write
stays set.


Resets, clocks and modes
------------------------

``clk`` runs at 120 MHz. ``axil_clk`` is ``clk`` divided by two with rising
edges aligned, so the two domains are timed as one synchronous system.
Each domain has an asynchronous active-low reset (``rst_n``,
``axil_rst_n``), asserted at once and released through a two-flop
synchronizer in its own domain. In scan mode the synchronizers pass the
port through.

Inside the partition the core reset passes one more flop per engine
(``vdec_idwt_rstpipe``: one for the horizontal engine, one for the vertical
engine, one for the row store and the partition's own registers), so each
engine's reset tree starts from a register beside it and has a whole
period. The engines therefore leave reset one ``clk`` cycle after the rest
of the core. Nothing reaches the partition in that cycle, because every
input of the partition comes from a register of the top that is still at
its reset value, and an assertion in the partition's RTL, which every
simulation checks, fails when an event or handshake is offered to the
partition while an engine is held. In scan mode the
pipeline flops are passed through too, so the port reset reaches every
flop at once.

While its domain is in reset a port accepts nothing and drives no valid:
``cs_ready``, ``m_axis_tvalid``, ``s_axil_awready``, ``s_axil_wready``,
``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are low.

* A core reset alone loses the picture in flight, keeps the registers and
  sets the sticky CORE_RESET flag. After it, the core discards words until
  the next ``cs_sop``.
* An AXI reset alone returns the registers to their reset values. The core
  goes on decoding with the size it has already loaded.

The core loads the picture size only at a picture start. It copies WIDTH
and HEIGHT into staging flops and moves them into its working copy four
``clk`` cycles later, and only if a synchronized "AXI out of reset" flag
was true at the copy and stayed true for those four cycles. Otherwise it
keeps the size it had. Core events (error flags, core reset, picture done)
are raised as levels, pass through two ``axil_clk`` flops into the register
block, and stay raised until an acknowledge, itself passed through two
``clk`` flops, comes back. Finished pictures are counted on the ``clk``
side, and each picture event carries the count gathered since the last
one, which holds still until its acknowledge returns. No picture is lost
however long the AXI reset lasts.

In scan shift mode (``scan_mode`` and ``scan_en`` high, both clocks at
25 MHz) every flop shifts along one of 16 chains; four of them run through
``vdec_idwt``. Clock gates are ``sg13g2_slgcp_1`` behind ``vdec_clkgate``,
with the test enable on ``scan_en``.


SRAM BIST
---------

The BIST port reaches every macro through its functional port; the macros'
own ``*_BIST_*`` pins are tied off. While ``bist_en`` is high the core
issues no memory access and stalls.

========= ==========================================
bist_sel  macro
========= ==========================================
0 to 3    precinct buffer half A, banks 0 to 3
4 to 7    precinct buffer half B, banks 0 to 3
8, 9      codestream FIFO, bits 31:0 and 63:32
10        bitplane-count store
11 to 14  row store macros 0 to 3
15        none, reads return 0
========= ==========================================

The inputs are sampled at the north edge every cycle. With ``bist_en`` and
``bist_men`` high, ``bist_wen`` writes the bits of ``bist_din`` whose ``bist_bm``
bit is 1 at ``bist_addr`` of the selected macro, and ``bist_ren`` reads it. A read's
data appears on ``bist_dout`` exactly 5 cycles after the edge that sampled
the request and holds until the next read returns. For the 32-bit macros
bits 31:0 are used and ``bist_dout[63:32]`` is zero; for the 256-word FIFO
macros address bit 8 is ignored.

A BIST access sampled in the cycle of a change of ``bist_en`` or
``bist_sel``, or in the cycle after it, is dropped. These guard cycles give
a macro at least one cycle with ``MEN`` low after its pins pass from the
core to BIST, from BIST to the core or from one BIST selection to another.
The datasheet's own rule, one idle cycle either side of a change of
``A_BIST_EN``, does not apply, since that pin is tied low. A precinct bank may
perform one last registered core request in the first guard cycle. The
core stall starts with the sample of ``bist_en`` high and ends two cycles
after the sample of it low. Contents left by BIST writes are not restored.

The 2P wrappers register the BIST bus beside their macros and apply the
guard themselves. The precinct buffer instead muxes BIST into the banks'
request path before the request registers (see SRAM wrappers), so a bank
channel carries one request bus for each macro and the BIST bit mask,
and not the BIST bus. The buffer computes the guard once for all eight
banks.


Units and internal interfaces
-----------------------------

Every unit is clocked by ``clk`` and reset by the synchronized core reset
``rst_n`` unless stated (the partition's engines take it one cycle later,
see Resets, clocks and modes), and every unit with a datapath takes ``abort``, a
one-cycle pulse from the header parser that returns it to idle. Streams use
valid/ready: a word moves in a cycle where both are high, and valid, once
high, stays high with its data unchanged until it moves. Widths are in
brackets; ``W`` below means ``pic_width``.

Package
~~~~~~~

``vdec_pkg`` holds ``N_LANES`` and the layout functions ``pad4``, ``o1``
and ``comp_size`` (``S`` above), which every unit uses rather than its own
copy.

SRAM wrappers
~~~~~~~~~~~~~

``vdec_sram_1p512x64``, ``vdec_sram_2p512x32`` and ``vdec_sram_2p256x32``
each wrap one macro and tie ``A_DLY``/``B_DLY`` to 1 and the ``*_BIST_*``
pins off.

The 2P wrappers carry a parameter ``ID`` (the ``bist_sel`` value) and take
the BIST bus themselves. A request driven in cycle ``t`` is sampled by the
macro at the end of ``t``, and read data is in the wrapper's capture flops,
and so on ``rd_data``, from cycle ``t+2`` until the next read. ``hold`` is
high in every cycle in which the wrapper ignores core requests (BIST, and
the guard cycles), and the unit must not count a request issued in such a
cycle.

========================= ===== ================================================
port                      dir   meaning
========================= ===== ================================================
clk, rst_n                in
bist_en, bist_sel[3:0]    in    BIST bus from ``vdec_bist``, registered at the
bist_men, bist_wen        in    north edge; the wrapper registers what it uses
bist_ren, bist_addr[8:0]  in    once more beside the macro
bist_din[31:0]            in
bist_bm[31:0]             in
hold                      out   core requests ignored this cycle
wr_req, wr_addr, wr_data, in    write port (macro port A)
wr_mask
rd_req, rd_addr           in    read port (macro port B)
rd_data[31:0]             out   capture flops
========================= ===== ================================================

The 1P wrapper has one request port and no BIST logic, because the
precinct buffer's arbiters sit across the column from the banks. It
registers the request beside the macro, the macro samples a request driven
in cycle ``t`` at the end of ``t+1``, and read data is on ``rdata`` from
``t+3`` until the next read. ``vdec_pbuf_pair`` drives the request from the
granted client or, when no client is granted and ``bist_sel`` selects the
macro, from the BIST bus. ``bist`` then takes the macro's write mask from
``bist_bm``, which the pair registers once for both of its macros, since
BIST selects one macro at a time. The arbiters grant nothing from the
second cycle of ``bist_en`` until two cycles after it falls, and a grant in
the first cycle wins over BIST, whose access in that cycle is a guard cycle
anyway.

========================= ===== ================================================
port                      dir   meaning
========================= ===== ================================================
clk, rst_n                in
men, wen, ren             in    macro enables, as on the pins
addr[8:0], wdata[63:0]    in
lanes[3:0]                in    core write mask, one bit a coefficient
bist                      in    take the write mask from ``bist_bm``
bist_bm[63:0]             in    BIST bit mask, registered in the pair
rdata[63:0]               out   capture flops
========================= ===== ================================================

Each unit that holds macros registers ``bist_rdata`` from the selected
macro's capture flops (zero when none of its macros is selected), and
``vdec_bist`` ORs these and registers the result onto ``bist_dout``.

Precinct buffer clients
~~~~~~~~~~~~~~~~~~~~~~~

Each client ``X`` of the table in the buffer section has ``X_req``,
``X_half``, ``X_addr[10:0]`` (word in the half) and ``X_ready``; a request
is accepted in a cycle where ``X_req`` and ``X_ready`` are both high.
Writers add ``X_wdata[63:0]`` and ``X_wmask[3:0]`` (one bit a coefficient;
``dq_wr`` always writes whole words and has no mask). Readers add
``X_rvalid`` and ``X_rdata[63:0]``, one pulse for each accepted read, in
order. The dequantizer's port also carries ``dq_last0`` (last word of
line 0 of a precinct), ``dq_last`` (last word of the precinct),
``dq_role``, ``dq_first_pic`` and ``dq_last_pic``. When the buffer
performs a write with ``dq_last0`` it marks the half as holding a precinct
and queues ``(half, role, first_pic, last_pic)`` to the transform, which
may then run the line-0 passes; when it performs the write with
``dq_last`` it pulses ``l1_done`` with the half, and only then may the
line-1 passes start.

Connections
~~~~~~~~~~~

================================== ============ ============ ============================================
signals                            from         to           meaning
================================== ============ ============ ============================================
fr_valid, fr_data[63:0], fr_ready  csin         hdr          front reader words in stream order
seg_valid, seg_len[15:0],          hdr          csin         queue a data segment of ``seg_len`` words at
seg_ready                                                    the front pointer, and move the front
                                                             pointer past it
dr_valid, dr_data[63:0], dr_last,  csin         unpack       data segment words, ``dr_last`` on the last
dr_ready                                                     word of a segment
cfg_req                            hdr          regs         pulse at a picture start: load the size
cfg_done, cfg_width[15:0],         regs         hdr          pulse when the working size is settled, and
cfg_height[15:0]                                             the working size
pic_width[10:0]                    hdr          all          ``W`` of the current picture, stable while
                                                             any unit works on it
pk_valid, pk_ready, pk_index[2:0], hdr          unpack       one descriptor a packet, before its count
pk_mode, pk_sig, pk_lcnt[15:0],                              words; ``pk_trunc`` holds ``T`` of the
pk_ldat[15:0], pk_trunc[23:0],                               packet's bands, band ``j`` of the packet at
pk_slice_first, pk_first_pic,                                bits ``4j+3:4j``; ``pk_slice_first`` resets
pk_last_pic                                                  prediction
cw_valid, cw_data[63:0], cw_ready  hdr          unpack       exactly ``Lcnt`` count words a packet
err_count, err_length              unpack       hdr          pulses; the parser aborts
gr_valid, gr_ready, gr_mag[59:0],  unpack       dequant      one group: magnitude ``i`` at bits
gr_sign[3:0], gr_trunc[3:0],                                 ``15i+14:15i``, line, word offset in the
gr_line, gr_word[9:0], gr_last,                              region, last group of the precinct, and the
gr_first_pic, gr_last_pic                                    precinct's picture flags
pq_valid, pq_ready, pq_half,       pbuf         idwt         precincts in order, once line 0 is in
pq_role, pq_first, pq_last                                   the buffer
l1_done, l1_done_half              pbuf         idwt         line 1 of the precinct in that half is in
ret_valid, ret_half, ret_keep      idwt         pbuf         precinct retired; ``ret_keep`` when region
                                                             ``r`` keeps ``x[2n]`` for the next sweep
xp_busy, xp_half, xp_word[9:0]     idwt         pbuf         the read data of ``x[2n-2]`` has returned
                                                             for every word below offset ``xp_word``
                                                             of that half (counted on ``vl_xp_rvalid``)
xp_ret, xp_ret_half                idwt         pbuf         that ``x[2n-2]`` is no longer needed
rq_valid, rq_ready, rq_half,       idwt         fmt, pbuf    finished rows in output order (the buffer
rq_region, rq_first, rq_last                                 counts them per region)
row_done, row_done_half,           fmt          pbuf, idwt   all reads of a row have returned
row_done_region
pic_done                           fmt          hdr, regs    last beat of a picture accepted
abort                              hdr          all          drop the picture
ev_marker, ev_size, ev_length,     hdr          regs         one-cycle error events
ev_count, ev_sign
ev_sat                             dequant,     regs         saturation events
                                   idwt
================================== ============ ============ ============================================

``vdec_idwt`` is the hardened partition. Its ports are the buffer clients
``hl_*`` and ``vl_*``, ``pq_*``, ``ret_*``, ``xp_*``, ``rq_*``,
``row_done*``, ``pic_width``, ``abort``, ``ev_sat``, the BIST signals it
needs (``bist_din`` and ``bist_bm`` 32 bits wide, ``bist_rdata[31:0]``
out), ``scan_en``, ``scan_mode``, ``scan_in[3:0]`` and ``scan_out[3:0]``.

Size by unit
~~~~~~~~~~~~

The table gives each unit's standard cells, flops, clock gates and cell
area after synthesis, before scan, placement and the tree add to them, and
its macros apart. The partition counts at the top as one macro of its full
outline. It was written by ``make unit-table``
(``flow/scripts/unit_table.py``) from the synthesis of commit 95d82a5 at
both levels, with ``N_LANES`` at 5.

========== ================ ======== ======= ===== ============ ======= =============
level      unit             cells    flops   gates cell area    macros  macro area
                                                   (um2)                 (um2)
========== ================ ======== ======= ===== ============ ======= =============
vdec_top   (glue)                 18       0     0          131       1     1,762,029
vdec_top   u_axil_rstsync          7       2     0          145       0             0
vdec_top   u_bist                445     219     0       12,920       0             0
vdec_top   u_core_rstsync          7       2     0          145       0             0
vdec_top   u_csin              6,247   1,088     0       98,573       2       192,533
vdec_top   u_dequant           2,026     207     0       26,753       0             0
vdec_top   u_fmt               7,366   1,254     0      117,277       0             0
vdec_top   u_hdr               3,963     746     1       65,351       0             0
vdec_top   u_pbuf             27,064   3,146     0      365,405       8     1,200,819
vdec_top   u_regs                838     227     0       16,164       0             0
vdec_top   u_unpack           13,382   1,259     0      167,442       1       150,650
vdec_top   total              61,363   8,150     1      870,306      12     3,306,032
vdec_idwt  (glue)                 14       6     0          356       0             0
vdec_idwt  u_hlift            13,141   2,566    23      221,835       0             0
vdec_idwt  u_rowstore          1,778     506     0       41,263       4       602,601
vdec_idwt  u_vlift            13,548   3,438    41      262,093       0             0
vdec_idwt  total              28,481   6,516    64      525,546       4       602,601
========== ================ ======== ======= ===== ============ ======= =============

The two lifting engines hold nearly all of the partition's cells, and the
precinct buffer (its pairs, arbiters and queues) holds 44% of the top's.
Both levels together come to 89,844 cells, against the 32,000 planned
before trial synthesis.

Design review
=============

The plan was reviewed against the statement of work before any design work,
by working concrete cases through it. Each row gives the failing case, its
severity, the fix that is now in the design (or why there is none), and the
test or run that covers it. A run that has not happened yet is marked open.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - SRAM input hold is about 1.0 ns slow and 0.4 ns fast. With macro
       clocks balanced to their flops, about 2,000 macro inputs need one or
       two delay cells each, over the 10% hold-buffer limit.
     - serious
     - Macro clock pins hang on an early branch near the root, 0.6 to 0.8 ns
       ahead of the registers at the slow corner; hold is repaired at both
       corners.
     - Partition tree: row-store clock pins 0.66 to 0.72 ns ahead, hold met
       after repair (``runs/2026-12-20_idwt_tree_repair.rst``). Open: the
       top's tree (SRAMs 0.43 to 0.90 ns ahead before repair) and the
       hold-buffer area script.
   * - 2
     - With one read pointer the group loop walks the count subpacket and
       then the data subpacket, about 3,840 cycles a precinct, so 2.0
       samples a cycle against 2.5.
     - serious
     - Separate count and data passes with their own windows. The count
       pass of a packet runs while the data pass works on the one before.
     - Workload figure ``out_samples_per_kcycle``; bench run ``largest``
       with the longest count subpacket.
   * - 3
     - A precinct needs 11,280 horizontal lifting outputs, not 7,680; lanes
       at half an output a cycle give 2.0 samples a cycle with six lanes.
     - serious
     - A lane gives one lifting output a cycle. ``N_LANES`` is taken from the
       values whose workload figure clears 2,500 by 10%, then nearest
       32,000 cells.
     - Workload figure at each ``N_LANES`` from 5 to 8
       (``runs/2026-12-20_lane_choice.rst``): 2,538 to 2,741, none with
       10% margin, which stays open.
   * - 4
     - Channels of 50 um between precinct macro pairs must hold 128 capture
       flops, BIST registers, write muxes and hold cells, and the east mouth
       carries about 150 nets over 119 Metal3 tracks.
     - serious
     - Pairs back to back with 70 um channels; BIST through the functional
       port; only capture flops and write muxes in the channels; the two
       read words of a pair muxed inside the channel.
     - Open: global route of the top with no overflow, congestion map and
       layout picture committed.
   * - 5
     - A 20-bit transform with 8 fractional bits does not fit 16-bit
       storage; a white field wraps.
     - serious
     - 16-bit integers with no fractional bits on the stream's 12-bit scale
       (see row R1 below); saturation with a flag.
     - Bench run ``fullrange`` (black, white, checkerboard, stripes) bit
       exact with SATURATE clear; case ``saturate`` with it set.
   * - 6
     - A budget of 7.6 ns for logic left out flop setup, clock-to-output and
       the clock-path derate.
     - moderate
     - About 6.9 ns for logic on the group loops and the truncation path.
     - Placed timing at the slow corner with scan, clock gates, derates and
       uncertainty: partition -0.28 ns, within 5%; top open
       (``runs/2026-12-20_top_resize_repair.rst``).
   * - 7
     - The cell-area estimate was below what 5,600 scan flops take, and the
       top's ``utilisation_pct`` counts the partition as a macro.
     - moderate
     - Core re-derived from a flop-based estimate and fixed at the first
       synthesis; the flat 53% is our own script.
     - Floorplan check script in CI on the placed partition, and on the
       placed top by ``make floorplan-check``: flat 53.0%, aspect 1.5.
   * - 8
     - B-stepping limits stacked on the locked A files can never tighten
       the uncertainty or the slew limit.
     - serious
     - B gets its own limits files for both levels, locked before the ECO.
     - Open: ``signoff validate`` on the B files and B's sign-off run.
   * - 9
     - ``cells`` is locked at twice each level's estimate and the size check
       admits 1.5 times that.
     - moderate
     - None: the lock is a ceiling against runaway growth. The size is held
       by ``N_LANES`` nearest 32,000 cells.
     - Cell counts in ``runs/2026-12-20_idwt_lanes.rst`` and
       ``runs/2026-12-20_lane_choice.rst``: about 84,600 in all, far above
       the estimate.
   * - 10
     - A reset of one domain asserts asynchronously to the other clock: a
       half-reset picture size, a metastable core-reset flag, a one-cycle
       event missed by ``axil_clk``.
     - moderate
     - Size copied through staging flops at a picture start; core-reset
       indication through two ``axil_clk`` flops; events held as levels
       until acknowledged, both directions through synchronizers.
     - Bench runs ``core_reset``, ``axil_reset`` and ``event``.
   * - 11
     - The macros need ``MEN`` low around a change of source; BIST during
       traffic can corrupt the stream.
     - moderate
     - BIST through the functional port with the core stalled; each wrapper
       drops BIST accesses in the two cycles after a change of source.
     - Bench run ``bist`` on every macro kind in mid-traffic.

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Streams from a JPEG XS encoder with 8 fractional bits carry
       coefficients on a 12-bit scale. Decoded as 10-bit samples, a flat
       field of 612 comes out as 912.
     - serious
     - The transform keeps the 12-bit scale and the formatter rounds and
       shifts right by two. The growth bound was derived again for 16 bits
       (31,104 on HL5). The model does the same; no independent decoder is
       available here to compare against, which stays open.
     - Model tests (lossless round trip at every width) and every bench
       case; ``fullrange`` for the bound.
   * - R2
     - With the count pointer as the FIFO's oldest pointer, a legal packet
       longer than about 256 words deadlocks the FIFO.
     - serious
     - The count pass of a packet completes before its data pass starts,
       so the data pointer is always the oldest while data flows, and the
       counts wait in the count store. Separate sign subpackets are not
       accepted (SIGN flag).
     - Bench runs ``workload`` and ``largest``; ``errors`` for SIGN.
   * - R3
     - An AXI reset just before a picture start clears the size that the
       core is copying.
     - moderate
     - The size is moved into the working copy four cycles after the copy
       and only if the synchronized "AXI out of reset" flag stayed true.
       Event and acknowledge bits pass through two-flop synchronizers.
     - Bench run ``axil_reset``.
   * - R4
     - After a core reset or an error the parser cannot find the next
       picture, since the data may contain the start marker.
     - serious
     - ``cs_sop`` marks each picture's first word, pictures are whole
       words, and the core resumes at the next marked word. A marked word
       reached inside a picture raises MARKER.
     - Bench runs ``core_reset`` and ``errors`` (``err_truncated``,
       ``err_eop``).
   * - R5
     - A two-column vertical step caps the output at 2,667 samples per
       1,000 cycles whatever ``N_LANES`` is.
     - serious
     - The vertical engine sweeps four positions a cycle and writes both
       rows back, so the formatter, not the transform, orders the rows, and
       the horizontal engine overlaps the previous sweep.
     - Workload figure for each ``N_LANES``.

Review of the architecture changes
----------------------------------

The changes made after the plan review (``cs_sop`` and resynchronization,
the 12-bit scale, the separate count pass, the in-place horizontal passes
with rows written back, and the client queues of the buffer) were reviewed
again against the statement of work and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The transform heard of a precinct only after its last word, so the
       line-0 passes could not start early: the period at six lanes was
       3,072 cycles, exactly 2.5 samples a cycle with no margin.
     - serious
     - The buffer queues the precinct when line 0 is in (``dq_last0``) and
       pulses ``l1_done`` for line 1; only the line-1 passes wait for it.
     - Workload figure for each ``N_LANES``.
   * - C2
     - The throughput estimate of about 2,000 cycles ignored two loops: the
       count pass only one packet ahead (2,401 cycles), and whole-row
       release by the formatter (2,472 at six lanes, 2,660 at five).
     - moderate
     - The count pass runs up to four packets ahead. The throughput
       section now explains the release loop and gives the measured
       periods.
     - Workload figure for each ``N_LANES``, in ``runs/``.
   * - C3
     - Padding positions of line 1 are never written, so the vertical step
       lifts stale or power-up contents and can raise SATURATE at random.
     - moderate
     - Padding positions never raise SATURATE; the model flags real
       positions only.
     - Every bench case checks STATUS; gate-level runs start from random
       memory contents.
   * - C4
     - If ``xp_word`` counted accepted rather than performed reads, a
       dequantizer write could overtake a queued read of ``x[2n-2]``.
     - moderate
     - ``xp_word`` and ``xp_ret`` count returned read data.
     - Bench run ``stall``, which backs the input up against the
       scoreboard.
   * - C5
     - Vertical writes an even distance behind the reads collide with them
       on both banks every cycle.
     - moderate
     - Both writes leave together an odd number of words behind the reads,
       with one stall.
     - Workload figure.
   * - C6
     - A core reset empties the FIFO and loses every picture already in
       it, not only the picture in flight.
     - moderate
     - The specification states it.
     - Bench run ``core_reset``.
   * - C7
     - A one-precinct picture waited for row ``x[-1]`` before its second
       sweep and hung.
     - moderate
     - The second sweep starts at once when the last precinct is also the
       first.
     - Case ``sizes`` (a 64 x 2 picture).
   * - C8
     - Dequantizer saturation can never happen, since ``v`` is at most
       ``32768 - 2**(T-1)``.
     - minor
     - Removed from the dequantizer.
     - Mutants: no dead logic left to survive.
   * - C9
     - The precision argument quoted the wrong row-storage figure.
     - minor
     - Corrected in the specification.
     - None needed.
   * - C10
     - Abort, reserved bits, ``Ldat = 0``, event handshakes across resets,
       register ordering and BIST corner cases were left undefined.
     - moderate
     - Each is now stated in the specification or in the interface
       document.
     - Bench runs ``errors``, ``core_reset``, ``axil_reset``,
       ``registers`` and ``bist``.


Review of the registered bank requests
--------------------------------------

The top's worst placed paths ran from the bank wrappers across the precinct
column to the arbiters and back to the macro pins (see the top placement run
record). The 1P wrapper now registers each core request beside its macro,
reads return one cycle later, and the buffer keeps its own copy of ``hold``
beside the arbiters. This change was reviewed against the statement of work
alone, with cycle-by-cycle cases through the RTL and a throwaway testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - On pictures taller than the 16-line workload the figure fell below
       2,500 (2,498 at 64 lines, 2,496 at 128). The vertical step's
       readers had 8 entries, and their credit loop grew to exactly 8
       cycles, so bank conflicts stalled the sweep.
     - serious
     - The vertical step's readers hold 9 entries (``READ_DEPTH``).
       Deeper horizontal readers were tried in the review and lowered the
       figure, since their extra reads contend with the sweep.
     - The workload case is now 1920 x 64. It fails at 8 entries (2,498)
       and passes at 9 (2,562).
   * - D2
     - The bank channels cannot hold the pair logic: with the request
       flops it comes to about 41,600 um2 after the scan swap, against
       39,200 um2 of rows in a channel.
     - moderate
     - The pair logic spills to the channel's mouths next to the column,
       and only the request flops need to sit near the pins.
     - Top placement run record (request flops within a channel's reach,
       worst path into them -0.06 ns).
   * - D3
     - The change had no row in this table.
     - minor
     - This section.
     - None needed.
   * - D4
     - The text still said ``MEN`` is held low the cycle before a change
       of source, that reads return three or more cycles after
       acceptance, and the unit test's README gave 4 cycles unloaded.
     - minor
     - The specification, the interface document and the README now give
       the guard cycles as they are and five cycles at least.
     - Unit test ``tb_sram_1p`` checks the core access in the first guard
       cycle; ``tb_pbuf`` measures 5 to 33 cycles.

Review of the full-height column
--------------------------------

The top's global route overflowed over the precinct column, so the column
now spans the core's height with 139.86 um channels, the back-to-back gaps
are 1.92 um at both levels, the codestream FIFO pair was moved, and the top
takes the vertical writers' constant lane masks itself. This change was
worked through against the statement of work alone, with the macro views
and the top's RTL and floorplan scripts, and without running the flow. The
rows below give what it found. The E rows that name a run are closed by
that run; the others are open.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - As the buffer is written, each pair module receives about 740 nets
       (all eleven head words, the five writers' data and masks, the
       grants, the BIST bus and two read words). If the pair's write
       muxes sit in the channel, its mouth runs at about 160% of its
       tracks; even the 431 nets of the wrappers alone fill 92%.
     - serious
     - Each channel is an exclusive fence that holds only its two macro
       wrappers, so the pair muxes, arbiters and read muxes stay outside.
     - Top global route (column channels run record): the column's
       overflow at the fifth round fell from 20,478 (after the tree) to
       11,262 (placement only) with the fences, and the whole top's to
       2,458 after ten rounds once the FIFO pair moved and TopMetal1 was
       added. The read path still carries the
       most, so this row stays open.
   * - E2
     - A 140 um channel holds the wrappers' 55,000 um2 in 94,000 um2 of
       rows, and the placer fills the rest with queues, arbiters and tree
       buffers, whose nets use the same mouths.
     - moderate
     - The fences of E1.
     - Same run; the cells in each fence are listed when it is made.
   * - E3
     - With no rows across the column outside the channels, clock and
       fanout buffers over the column are legalized up to about 200 um
       into a channel, away from where the tree builder balanced them.
     - moderate
     - Buffers that lie inside a fence join it before each legalization.
     - The top's tree run joined 705 cells to their fences and then
       failed legalization (DPL-0036) on ten clock buffers over the
       partition and the column, since the tree stage legalizes at the
       stock reach; it now uses the level's reach and passed. The skew
       report is open.
   * - E4
     - About 650 um of the BIST pin span, 120 um of the AXI-Lite span and
       784 um of the scan span lay north or south of the column, 4.8 um
       from the macros, where their nets could only run along the die
       edge.
     - minor
     - No pin is placed within 20 um of the column's x span.
     - Open: pin positions in the top's floorplan database.
   * - E5
     - Back to back, the FIFO macros' pin rows were 276 um apart with both
       macros between them. The shared address and enable nets, the read
       halves and the clock branch had to run round 703 um of macro.
     - moderate
     - The FIFO pair faces across a 100 um channel again, 40 um off the
       west edge, so that the channel has two mouths. At mid-height it
       then walled the west zone (7,675 vertical overflows over it), so it
       now sits in the south-west corner and the count store in the
       north-west corner.
     - Top global route (column channels run record): 254 vertical and 28
       horizontal overflows left in the west zone at the fifth round.
   * - E6
     - A west-edge pin level with the FIFO pair's macro body would have
       no way in when the pair was flush with the edge.
     - minor
     - The pair is 40 um off the edge, and the west pins lie level with
       its channel.
     - Same run.
   * - E7
     - If rows survived in the 4.8 um margins above and below the column,
       a row 1 um from a macro would break NW.b1 under every filler.
     - undecided in the review
     - The rows are cut at the 10 um macro keep-out, so no row lies in
       the margins.
     - Open: the floorplan check's row report and the kit's DRC on the
       top.
   * - E8
     - The tie leaves eight partition output pins unread at the top, and
       the constant assignments in the vertical step can no longer be
       observed there, so mutants of them survive.
     - minor
     - None. In every mode (functional, scan shift, scan capture, BIST)
       the tie equals the old connection, because the partition drives a
       constant.
     - The top's equivalence and bench runs; the mutant run.
   * - E9
     - The floorplan document still described 70 um channels, 1.26 um
       gaps, a 1,814.5 um column and the FIFO pair as before.
     - minor
     - The floorplan document now describes the column, the fences and
       the FIFO pair as built.
     - None needed.

Review of the east-edge clock port
----------------------------------

The partition's clock pin lies 3.9 mm from the clock ports on the west
edge, so its registers switch about 1.4 ns after the top's (top compact
tree run record). The fix moves ``clk`` to the east edge just north of the
partition. The change was worked through against the statement of work
and the design documents, without running the flow, and then made (commit
955fb19): ``clk`` and ``axil_clk`` sit together on the east edge 13 to
23 um above the partition, and the pixel port starts 40 um above it. On
the first tree with the new pins the partition's pin was clocked at
1.019 ns and the top's registers at 3.595 ns on average, so the
partition's registers switch about 0.05 ns after the top's (top placement
modes run record). That figure rested on the partition's insertion delay
of an older tree (2.62 ns). The top of record aims at 3.13 ns, from the
global route of the partition it was first built on; the partition of
record measures 3.096 ns on its final extraction. The top's pin is reached
at 0.891 ns from the earliest tap against a target of 0.573 ns, so the
partition's registers switch about 0.28 ns after the top's (rebuild and
layouts after the mends run records). F4 is closed by the pin plan and the floorplan check.
F1 to F3 stay open until a routed top on these pins is timed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The top was repaired with the partition 1.0 to 1.4 ns late. Taking
       the lag away gives that much setup to the partition's outputs and
       hold at its inputs, but takes it from setup into ``hl_*``, ``vl_*``
       and ``pq_*``, from ``rst_n`` recovery into the partition, and from
       hold of its outputs into the queue flops 50 to 310 um away.
     - moderate
     - Rebuild the top from placement with the new pin, and let repair see
       the new balance.
     - On the current tree, list paths into the partition with less than
       1.0 ns of setup slack and paths out of it with less than 1.0 ns of
       hold slack; after the rebuild, count hold buffers at its inputs and
       outputs.
   * - F2
     - ``axil_clk`` is generated from the ``clk`` port, so timing assumes no
       skew between the two ports. Left on the west edge, 3.2 mm away, the
       chip must match two routes, and the crossings repaired near zero
       hold slack fail with any skew of the wrong sign.
     - moderate
     - Place ``axil_clk`` beside ``clk``, state the allowed port skew and
       the insertion delay in the interface document, and balance again
       (``axil_balance.tcl``).
     - Hold slack of the ``clk`` to ``axil_clk`` paths after the rebuild,
       against the stated port skew.
   * - F3
     - Pins and the clock tree are frozen for the B stepping, which starts
       from A's routed database. The west zone's SRAM branch then runs
       about 4.1 mm across the column and must still meet the 0.8 ns
       transition of B.
     - moderate
     - Make the move before A's database of record; check the west
       branch's lead in the tree log.
     - Transition of every clock net at the slow corner against 0.8 ns on
       A's routed database.
   * - F4
     - A group at y = 1,500 to 1,520 um overlaps the pixel port group,
       which starts 20 um above the partition (1,501.76 um), so the pin
       placer may interleave the clocks with ``m_axis_tdata``. The pin
       plan sends every unlisted pin west, and the floorplan check expects
       the clocks on the left edge.
     - minor
     - Give the clocks their own group at about 1,495 to 1,505 um and
       start ``m_axis_*`` 20 um higher. Keep ``rst_n`` and ``axil_rst_n``
       on the west edge.
     - Floorplan check and its spoilt copy after the pin change: on the
       first placement with the new pins the check passed and the spoilt
       copy failed, among others with ``axil_clk`` off the east edge.

Review of the partition's clock gate copies (trial, not adopted)
----------------------------------------------------------------

The partition's entry gates each drive 64 or 68 registers through an H-tree
as wide as the registers' spread, which gave 403 ps of clock slew and
0.762 ns of port skew at sign-off. A trial hook copies every
``sg13g2_slgcp_1`` that drives 9 to 200 registers once per group of about
eight, split by location and split again above 200 um, with each copy on the
gate's own CLK, GATE and SCE nets (partition gate copies run record). The
trial was worked through against the statement of work, the partition's RTL,
constraints and flow, and its databases up to global route (the route was
never finished). The G rows are open, and the hook is not in the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - From the same placed database and the same repair script, setup
       after the tree ends at -0.624 ns on 58 endpoints with the copies,
       against +0.001 ns without them. The worst endpoint
       (``u_vlift/u_write_low/g_entry[0].value[54]``) keeps its clock skew
       and gains 0.65 ns of data path; the cause is not found.
     - major
     - Find where the data path grows (the enable nets' buffering is the
       first suspect, see G2) before the hook is used.
     - A run to global route with only the tree settings changed reaches
       setup slack of zero or better.
   * - G2
     - The copies share the gate's enable and test enable, so those nets
       fan out far past the Liberty limit of 8: 32 enable nets above 8
       (27 loads at most) and 22 of 23 ``scan_en`` leaf nets (59 at
       most). The tree stage then had 34 fanout and 1,397 slew violations
       (0 and 194 without copies); repair at global route mended them with
       714 buffers against 157.
     - moderate
     - Buffer the enable and test-enable nets in the hook, per group.
     - Fanout and slew counts at the tree stage no worse than without
       copies.
   * - G3
     - The 200 um split goes down to single registers: 34 copies drive one
       register and 45 drive two. The tree builder skips the one-register
       nets (34 CTS-0041 warnings), and a gate's clock pin (4.98 fF) loads
       the tree more than the register it gates (2.94 fF).
     - minor
     - Set a smallest group (four registers, say) and let wider groups
       stand.
     - No copy below the smallest group and no CTS-0041 in the tree log.
   * - G4
     - Clock power rises from 10.4 to 11.9 mW (14%), the gate cells alone
       from 0.15 to 1.54 mW, at the slow corner with default activity.
     - minor
     - State the cost against the slew and skew it buys.
     - Sign-off's power and IR checks on the workload with the copies.
   * - G5
     - The only full run also changed the slew and capacitance margins
       (25%) and the global-route repair's reach, and its detailed route
       was stopped, so no extracted figure, final netlist or equivalence
       result exists for the copies. The move from the wrappers' own gates
       to copies made by a layout script also needs the equivalence check
       to accept the new gates.
     - moderate
     - A clean run with only the tree settings changed, through routing.
     - ``signoff run`` with timing, electrical, equiv and lvs on that run.

Checked with no fault found: every one of the 4,248 gated registers is still
clocked through a gate whose enable is the original enable (or one of 12
repair copies of its driver), every copy's test enable is ``scan_en``, all
617 clock gating checks meet setup and hold after repair, and the scan
chains' order, lengths and clocks are unchanged (shift hold +0.017 ns). Not
checked: equivalence and timing after routing (no routed database), power on
the real workload, and the ``scan_en`` switching paths, which no constraint
file times.

Review of the pipelined odd step
--------------------------------

The partition missed setup by 0.891 ns through the vertical engine's odd
step, so a fourth stage now registers the odd step's result and its
saturation flag, the x[2n] write moves one stage later to keep its lead of
one word, the write FIFOs grow to 5 and 7 words, and the two write FIFOs
hold their oldest word in a head register so that ``vl_wl_wdata`` and
``vl_wh_wdata`` come from flops (commits 45784d4, c0b0c2f, d65491e). The
change was worked through against the statement of work alone, cycle by
cycle, with the partition's benches, a FIFO test against a queue model
(200,000 cycles at depths 3, 5 and 7) and depth variants of the workload.
No functional fault was found. The cases that came out correct include an
abort with a word in every stage, the last word of a sweep into the next,
back-pressure on both write ports with the head register refilling, and
the gap words' saturation mask.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - At full rate three words are in flight ahead of the x[2n] FIFO, so
       it keeps no word of slack, and a single cycle of ``vl_wl_ready`` low
       stops the next reservation. The specification says both FIFOs
       absorb a bank stall.
     - moderate
     - A depth of 6 gave 2,608 samples per kcycle against 2,583 at 5. The
       specification now gives each FIFO's slack. The depth stays open,
       since the partition now being built has 5.
     - Workload figure at depths 5 and 6 (2,583 and 2,608).
   * - H2
     - The specification's reason for the one-word lead is wrong. With
       962 words a region (2 mod 4), a lead of two puts the two writes of
       a word in one bank, and the text elsewhere and row C5 still say
       that both writes leave together.
     - minor
     - The specification now gives the reason from the bank arithmetic
       and the measured figures; C5's fix, both writes leaving together,
       no longer describes the design, which writes them one word apart.
     - Workload without the lead (2,578) against with it (2,583).
   * - H3
     - A saturating word in stage 3 in the cycle of an abort is no longer
       flagged, while one in stage 4 still is. The interface document does
       not say which saturations of an aborted picture are reported, and
       no bench checks SATURATE after an abort.
     - minor
     - The specification now says which words of an aborted picture can
       still raise SATURATE (the one in stage 4). The interface document
       and a bench check stay open.
     - None yet.
   * - H4
     - ``vl_wl_ready`` and ``vl_wh_ready`` (3.0 ns input budget) now reach
       the clock-gate enables of the head register and the FIFO entries,
       which close earlier than a register's data input.
     - moderate
     - Confirmed at the partition's tree stage: the worst path after
       repair ends at ``u_vlift/u_write_low/g_head_flop.u_gate`` GATE,
       -0.222 ns (against -0.329 ns at ``ev_sat`` before the change). Open.
     - The partition's routed setup on these paths.
   * - H5
     - ``stage4_write`` always equals ``writes_odd`` while stage 4 holds a
       word, since ``writes_odd`` changes only in IDLE or WAIT_ROW, so the
       flop is redundant and a mutant of it cannot be killed.
     - minor
     - Push on ``stage4_valid && writes_odd`` and drop the flop, or reword
       its comment. Open.
     - Mutant run after the change.
   * - H6
     - ``HEAD_FLOP`` with a depth of 2 does not elaborate. No instance uses
       it.
     - minor
     - An elaboration error for a depth below 3. Open.
     - Elaboration of a depth-2 instance must fail with that message.
   * - H7
     - The README, the unit bench's README (977 vertical cycles, now 978),
       the specification's stage table (both steps' saturations reach
       ``ev_sat`` at t+4) and its room rule (the row-store queue and
       ``rs_hold``) no longer match the RTL.
     - minor
     - The unit bench's README and the specification's stage table and
       room rule are corrected. The README's freeze note is corrected
       with the next results.
     - None needed.

Not checked in this review: synthesis and timing of the new logic beyond
the tree stage (H4), mutants, gate-level and scan-shift simulation on a
netlist with the change, and the full-height workload.

Review of the channel nets
--------------------------

Each bank channel carried about 430 nets, 142 of them the BIST bus, since
every 1P wrapper kept its own BIST registers. BIST now enters each pair's
request path ahead of the request registers, one ``bist_bm`` register
serves both macros of a pair, and the guard is computed once in the buffer
(commit 057558c), so a channel carries 354 nets and the top has 1,383 fewer
flops. A second commit moved the read capture flops to the channel's east
mouth (02db5c2). Both were worked through against the statement of work
alone, with the top bench, the buffer's unit bench, a directed testbench
with a monitor on every macro's enables, and one-net timing models at the
slow corner. No functional fault was found. The cases that came out right
include a core write granted in the first cycle of ``bist_en``, masked
writes read back at the ports' five-cycle latency, ``bist_sel`` alternating
between the two macros of a pair, both halves of a bank read in one cycle,
a core reset during BIST and the exit with queued core writes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - J1
     - The macro is 784.48 um wide and ``A_DOUT[0]`` lies 10.6 um from
       its west edge, so the mouth capture put up to 790 um of wire, and a
       buffer at the pin, between a 6.42 ns access and the flop. On the
       one-net model that costs 0.43 to 0.62 ns on a path that already
       failed after the tree, and no script placed those flops at the
       mouth.
     - high
     - The capture flops are back in the wrapper, inside the fence
       (commit ca001ba reverts 02db5c2).
     - Bench, coverage and mutants after the revert (16/16, 2,583); the
       read capture paths on the next routed top.
   * - J2
     - ``bist_a = bist_hit_a && grant_a == '0`` put an OR of eleven grants
       on the select of the 78-bit request mux, an ``and4_1`` with 141
       loads: grant to request register 3.56 ns without wires, against
       0.60 ns before.
     - moderate
     - BIST takes the macro on the buffer's ``hold_q``, during which the
       arbiters grant nothing (commit 132a6c0): 0.67 ns on the same model.
     - Bench 16/16, ``tb_pbuf``, ``tb_bist`` and the directed testbench
       pass with it.
   * - J3
     - ``tb_sram_1p`` and ``tb_bist`` drove the removed wrapper ports and
       no longer built, so the new request port, the pair's BIST mux and
       the guard had no unit test.
     - moderate
     - Both rewritten from the specification (``tb_bist`` now on
       ``vdec_bist`` and ``vdec_pbuf``), then ``tb_sram_1p`` moved to
       ``rdata`` at ``t+3`` with the revert.
     - Both pass, and fail on copies with a guard cycle removed, the mask
       ignored, the lanes reversed or the read-back select unpipelined.
   * - J4
     - The specification credited the guard cycles to the datasheet,
       whose rule concerns ``A_BIST_EN`` (tied low), and said the guard
       keeps MEN low either side of a change, where it gives only the
       cycle after.
     - minor
     - The specification now states what the guard gives.
     - None needed.
   * - J5
     - The floorplan document and the macro script's comments gave the
       old net count and fence filling.
     - minor
     - Corrected.
     - None needed.

Not checked in this review: placement, tree and route of the changed top
(the fences now hold far fewer cells, and the first timing-driven
placement of 95d82a5 diverged in them, GPL-0307), gate-level simulation,
equivalence, scan shift, the full-height workload, and the clock power of
the capture flops.

Review of the register copies and the partition's reset pipeline
-----------------------------------------------------------------

Commit df7d4d0 keeps the vertical engine's row-store select
``use_stored`` in one register per column and the buffer's BIST hold in
one register per macro arbiter, each copy marked so that synthesis keeps
it, and gives the partition one reset flop per engine
(``vdec_idwt_rstpipe``), passed through in scan mode. The partition's
worst setup path had run from the single ``use_stored`` through 3 ns of
fanout buffers, the top's from the single hold register into all eight
arbiters, and the partition's recovery miss was the port reset's 4.9 ns
tree after its 2.5 ns budget. The change was worked through against the
statement of work alone: an induction proof of old against new for
``vdec_vlift`` and ``vdec_pbuf`` (9,333 and 13,078 points, every point
proved), the top bench with a probe on the partition's ports while an
engine is held (``core_reset``, ``bist`` and ``basic``: one to three such
cycles, no event), the partition's own bench, the four-state reset run and
a small synthesized model timed in OpenSTA. No functional fault was found.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - K1
     - The bypass mux keeps an arc from the ``rst_n`` port into every
       engine's reset tree, and the flow's constraints leave
       ``scan_mode`` free, so the flow and the partition's views still
       time the 2.5 ns port budget plus the whole tree. On the small model
       the view's ``rst_n`` setup arc was 0.899 ns with ``scan_mode`` free
       and 0.199 ns with it at 0.
     - high
     - The flow's constraints set ``scan_mode`` to 0, with the reason
       (shift mode times that arc at 40 ns in sign-off). The partition of
       record (built from df7d4d0) predates that, so its views carry the
       longer arc, which errs on the safe side at the top.
     - On the next partition build, ``report_checks -from rst_n`` ends
       only at the three pipeline flops, and the view's ``rst_n`` setup
       arc falls to about clock-to-output plus recovery.
   * - K2
     - The partition's sign-off configuration still listed ``scan_mode``
       as an unread input, with a reason that no longer holds, and the
       specification still said every unit leaves reset with the core.
     - moderate
     - Both corrected; the specification states the one-cycle lag.
     - The structure check on the next partition netlist.
   * - K3
     - The engines leave reset one cycle after the rest of the core, and
       a one-cycle event offered to the partition in that cycle (for
       example ``l1_done``) is lost; in a partition simulation with
       ``l1_done`` in the first cycle after release the old RTL took it
       and the new one did not. Today's top cannot offer one, since every
       partition input comes from a top register still at its reset
       value.
     - minor
     - The specification states the lag and the testbench asserts that
       nothing is offered to the partition while an engine is held.
     - The assertion in ``vdec_idwt`` that every simulation checks, and
       its failing run with ``l1_done`` forced in that cycle (testbench
       notes).
   * - K4
     - Pair p's half-B BIST mux took the hold copy beside arbiter p, so
       the rule that no grant reaches the mux's select while BIST holds
       rested on two separate flops staying equal.
     - minor
     - The pair takes ``hold[4+p]`` for half B (``bist_hold_b``).
     - Assertions in ``vdec_pbuf``, ``vdec_pbuf_pair`` and ``vdec_vlift``
       that the copies are equal and that no BIST access meets a core
       grant of the same macro, each seen to fail on a forced signal
       (testbench notes).
   * - K5
     - ``SLEW_MARGIN`` 33 repairs toward 0.804 ns, 4 ps above the B
       limit, and the copies add places where a mutated reset value
       changes no output, which count against the mutant score.
     - note
     - Left as they are: B's ECO repairs what is over 0.8 ns, and the
       mutant score stays within its bar (bench run of df7d4d0).
     - ``make signoff``'s B stepping; the mutants in CI.

Not checked in this review: place and route of the change, sign-off,
gate-level and scan-shift simulation, and the removal check at the three
pipeline flops at the fast corner.

Review of the picture count, precinct length and long count code mends
------------------------------------------------------------------------

Commits f1aed60, 4d0cef8 and e58a404 change how the register block takes
finished pictures across from the core (a 16-bit count of pictures
gathered on the ``clk`` side and carried whole by each handshake, in place
of one pending level and one repeat bit), add ``Lsgn`` to the precinct
length and drop that check in an abort cycle, and raise COUNT where a
vertical code of 31 or more ones is decoded. The change was worked through
against the statement of work alone, with throwaway Verilator and Icarus
benches: 2,400 rounds of random AXI and core reset pulses against finished
pictures on ``vdec_regs``, a sweep of event offsets and release phases for
the latency bounds, and 3,000 random vertical packets on
``vdec_unpack_count`` with codes of 31 to 70 ones in every group and word
position (229 failures on the old unit, none on the new). No wrong
register value or flag in normal use was found.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - A picture finishes one cycle after the previous one, as its
       handshake starts. The second waits out the whole round trip and
       PICTURES moves 21 ``clk`` cycles after the edge that samples it,
       so the first read that returns it is accepted 24 cycles after the
       edge that raises ``pic_done``, two more than the bound first
       written.
     - minor
     - The interface document gives 24 ``clk`` cycles.
     - The bench reads PICTURES back to back after each case's last
       beat (worst 10 cycles) and after an AXI reset's release (28, at
       the bound), and CORE_RESET after ``rst_n`` falls (9); each check
       was seen to fail with its bound lowered (testbench notes, Event
       latency). The worst offset of this case is not among them.
   * - L2
     - An AXI reset asserts within about 5 to 7 ``clk`` cycles after a
       picture finishes. The register block has counted it, but its
       acknowledge is cleared before the ``clk`` side sees it, so the
       same count is offered again after the release and PICTURES reads 1
       where the reset should have left 0. Software cannot read the count
       between, and the old block did the same for every event.
     - minor
     - The interface document (Resets) states that an event raised within
       8 ``clk`` cycles before an AXI reset may also be counted after the
       release.
     - The review's sweep of assertion offsets (not kept).

Not checked in this review: gate-level simulation, the crossing check of
sign-off, and the timing of the new adders, which the layout's sign-off
run covers.

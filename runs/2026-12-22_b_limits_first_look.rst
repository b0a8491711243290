B limits on the A layouts
=========================

The B stepping is a hold and transition ECO on A's routed databases, for
60 ps of hold uncertainty and a 0.8 ns transition limit, within 1,500 added
cells over both levels. Before any ECO we timed the newest A layouts of
each level against the B configurations (``signoff/vdec_idwt_b.toml``,
``signoff/vdec_top_b.toml``, ``--only timing``): the partition rebuilt on
d65491e (partition pipelined rebuild run record) and the routed top of
132a6c0 on that partition's tree-stage views (top channel nets run
record). Neither has had a post-route repair that counts.

A first run with A's constraints alone failed the constraint check (hold
uncertainty 0.04 ns where B needs at least 0.06), so the B modes now add
``sdc/vdec_idwt_b.sdc`` or ``sdc/vdec_top_b.sdc`` after A's files, with the
B hold uncertainty and a 0.8 ns transition limit. With them the constraint
check passes and the runs read::

    vdec_idwt_b  fail slew/func/slow_1p08V_125C: 1736 pins over; worst fanout8155/A 2.017 ns (at most 0.8)
                 fail hold/func/slow_1p08V_125C: -0.087845 ns; 5 of 13681 endpoints
                 fail hold/func/fast_1p32V_m40C: -0.055267 ns; 9 of 13681 endpoints
    vdec_top_b   fail slew/func/slow_1p08V_125C: 3299 pins over; worst u_csin/u_fifo_high/_152_/A0 2.06 ns (at most 0.8)
                 fail slew/func/fast_1p32V_m40C: 12 pins over
                 fail hold/func/slow_1p08V_125C: -0.054824 ns; 3 of 18303 endpoints
                 fail hold/func/fast_1p32V_m40C: -0.097809 ns; 53 of 18303 endpoints

=============================  =================  =================
                               partition          top
=============================  =================  =================
pins over 1.2 ns (A), slow     136                405
pins over 0.8 ns (B), slow     1,736              3,299
hold endpoints at 40 ps (A)    4                  13
hold endpoints at 60 ps (B)    9 (fast)           53 (fast)
=============================  =================  =================

The hold misses at 60 ps are few and could be mended within the budget,
but about 5,000 pins over 0.8 ns cannot be by 1,500 added cells, even with
one buffer mending several pins of a net. So A's flow must repair
transition to about 0.8 ns itself, as a flow setting (the repair target
or its margin), and leave B the hold and the last slew pins. That setting
has not been made yet, and no layout has been built with it. The counts
rest on A layouts that are not of record and are not final (the
partition's setup and the top's post-route repair are open).

Top sign-off run on the one-pass route
======================================

The top's full detailed route did not end in the session
(``runs/2026-12-20_top_full_route.rst``), so we ran the whole sign-off
command (``signoff run signoff/vdec_top.toml -j 8``, commit c32372b's
configuration) on the one-pass route of the same database. That route
left 61,010 router violations and skipped antenna repair. The run is there
so that every check has run once on the top and every miss is listed; its
layout figures describe an unfinished route, not the design.

============  ======  ==================================================
check         result  what failed
============  ======  ==================================================
lock, design  pass
size          pass    partition cells not counted
placement     pass
bench         pass    16 of 16
coverage      pass
grid          pass
equiv         pass
gatesim       pass    24 of 24
mutants       pass
rtl           pass
structure     pass    the pending row was stale
crossings     pass    the pending row was stale
parasitics    pass    the pending row was stale
corners       pass    the pending row was stale
exceptions,   pass    the pending rows were stale
constrained,
sdc
macros        pass    the pending row was stale
power         pass    the pending row was stale
ir            pass    VDD 0.40% worst static drop, VSS 3.94 mV
antenna       open    694 nets over the ratio
electrical    open    4,948 pins over 1.2 ns slew (slow), 157 over
                      capacitance, 2 over fanout 8
slack         open    10 of 42 items, listed below
clocks        open    port skew 0.888 ns slow, clock slew 1,023 ps on 3
                      pins at typical
routing       open    27,033 violations in the check
lvs           open    2,909 shorts; the partition inside has no clean
                      evidence of its own
============  ======  ==================================================

A check marked "the pending row was stale" passed, and the run failed it
only because ``signoff/pending`` still listed it; those rows were removed.

Worst paths by mode and corner, from the run's report::

    setup/func/slow_1p08V_125C: -9.7439 ns, u_pbuf/g_read_queue[0].u_queue/head_key[0]$_DFFE_PN0P_/Q to u_pbuf/g_pair[1].u_pair/u_sram_a/core_wdata_q[32]$_DFF_PN0_/D; 1792 of 21053 endpoints miss
    setup/func/typ_1p20V_25C: -2.3748 ns, same path; 2 of 21053 endpoints miss
    output_setup/func/slow_1p08V_125C: -0.031254 ns, u_idwt/scan_out[1] to scan_out[1]
    hold/func/slow_1p08V_125C: -0.65019 ns, u_pbuf/g_pair[2].u_pair/u_sram_a/bist_din_q[31]$_DFF_PN0_/Q to u_pbuf/g_pair[2].u_pair/u_sram_a/core_wmask_q[31]$_DFF_PN0_/SCD; 94 of 21053 endpoints miss
    hold/func/typ_1p20V_25C: -0.64682 ns, same path; 170 endpoints miss
    hold/func/fast_1p32V_m40C: -0.59301 ns, same path; 306 endpoints miss
    hold/shift/slow_1p08V_125C: -0.65021 ns, same path; 94 endpoints miss
    hold/shift/fast_1p32V_m40C: -0.59298 ns, same path; 306 endpoints miss
    output_hold/shift/fast_1p32V_m40C: -0.040095 ns, u_regs/s_axil_rdata[9]$_DFFE_PN0P_/Q to s_axil_rdata[9]; 17 of 151 endpoints miss

The setup miss runs into a bank wrapper's write-data register whose input
slew is 9.13 ns, on a net in the region the route left unfinished. The
hold miss is a scan-data input of the same wrapper (``SCD``), fed from the
register beside it; after the tree, with placement estimates, hold was met
everywhere, so this path has not yet been read against the route's shorts.
Flat timing on the same parasitics gives the same worst figures
(``runs/2026-12-20_cap_scale.rst``).

The kit's DRC did not finish. Its decks read a flattened GDS of 434 MB,
and after an hour four of its seven deck parts were still running with
empty logs, when the session's time ran out and the run was stopped. The
top's DRC has not been judged, and the record check, which follows the
whole run, did not run either. Both stand in ``signoff/pending``. The
one-pass route's 27,033 routing violations would fail the decks in any
case. A DRC run of the top needs a finished route and a session with
room for the decks, which ran over an hour here without ending.

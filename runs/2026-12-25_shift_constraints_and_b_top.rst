Shift-mode constraints of the AXI4-Lite ports, and B's top route
================================================================

What was run
------------

On the work folders of ``2026-12-24_post_route_and_b`` (A's top of record
after its post-route stage, A's partition of record, B's partition of
record), with the flow of 16d3b58 and this record's commits:

* ``signoff run signoff/vdec_top.toml --only timing --out
  build/signoff/top_shift`` (6 jobs) on A's top of record, with the new
  ``sdc/vdec_top.shift.sdc``.
* ``make flat-timing`` on A's layouts of record (the whole sign-off run's
  netlist and parasitics of both levels), with the same constraints.
* ``make top-b`` twice from A's final top, side by side at 7 threads each,
  in two work folders: once with the route of the changed nets alone
  (``B_NEIGHBOURS=0``), once with every wire routed again along the
  incremental global route's guides (``B_REROUTE_vdec_top=guides``).

Output hold in shift mode
-------------------------

The whole sign-off run of A's top (``2026-12-24_post_route_and_b``) failed
output hold in shift mode on 27 of 151 outputs, worst ``s_axil_bvalid`` at
-0.719 ns. Its report (``timing/shift/slow_1p08V_125C/hold.rpt``) shows
why::

  u_regs/s_axil_bvalid$_DFFE_PN0P_/CLK   2.3327   (axil_clk, launch)
  s_axil_bvalid (out)                    2.9453   data arrival time
  clock clk ... bist_bm_q[36]/CLK        3.6247   (clk's mean arrival)
  clock uncertainty                      0.0400
                                        -0.7194   slack (VIOLATED)

The shift constraints gave every port the mean arrival of ``clk`` as its
reference, so the AXI4-Lite outputs, launched from ``axil_clk``'s shorter
tree, were held against a clock edge 1.3 ns later than their own. At the
chip these ports are timed at ``axil_clk`` in every mode, and the
functional constraints already do so. The shift constraints now give the
``s_axil_*`` ports and ``axil_rst_n`` the mean arrival of ``axil_clk``,
with the same 10 ns and 0 ns, and every other port ``clk``'s as before.

Sign-off's timing group on the same top, with the new constraints::

  PASS  parasitics   3 of 3 items passed
  OPEN  electrical   7 of 19 items passed
  OPEN  slack        35 of 42 items passed     (was 32 of 42)
  PASS  corners      12 of 12 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  OPEN  clocks       15 of 16 items passed
  PASS  sdc          23 of 23 items passed
  figures: ... setup_slack_ns=-1.6723 hold_slack_ns=-0.0642 ...

No output hold item fails; the worst hold is the functional one at the
fast corner (-0.064 ns, ``bist_q`` into a bank macro's ``A_BM[19]``),
which shift mode shares. Flat timing over both levels of A::

  flat func slow   -1.672  -15.601  87   -0.190  -0.221   5  FAIL
  flat func fast    1.764    0.000   0   -0.113  -0.673  22  FAIL
  flat shift slow  16.195    0.000   0   -0.190  -0.221   5  FAIL
  flat shift fast  18.237    0.000   0   -0.113  -0.681  23  FAIL

where the shift rows had -0.574 ns (32 endpoints) and -0.283 ns (49)
before. The whole sign-off run of A's top has not been repeated with
these constraints; its record row still holds -0.719 ns.

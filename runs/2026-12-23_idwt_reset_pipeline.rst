Partition with register copies and a reset pipeline
===================================================

The partition rebuilt on d65491e read setup -1.291 ns in sign-off's whole
run, from the vertical engine's single ``use_stored`` register through
3 ns of fanout buffers to the even step, and missed recovery by 0.325 ns
because the port reset's buffer tree took 4.9 ns after its 2.5 ns budget
(partition pipelined rebuild run record). Commit df7d4d0 keeps
``use_stored`` in one register per column and gives each engine a reset
pipeline flop (review rows K1 to K5), and the flow repairs transition
toward 0.8 ns (``SLEW_MARGIN = 33``) so that the B stepping's ECO fits its
budget. The partition was built from a clean clone at df7d4d0, 8 threads,
and carried unchanged into ``make signoff``'s run of f2ad133, whose
partition sources are the same.

The tree stage's repair ended at -0.020 ns (the d65491e build: -0.222 ns),
on the clock gate of the low write FIFO's head register. The global route
after its repair and the rebuffer step read setup -0.113 ns but hold
-1.501 ns, all at the vertical write FIFOs' gated entries, where the last
tree buffer of an entry clock drives registers hundreds of microns away.
The detailed route ended after 30 passes and the flow's antenna loop with
18 violations (48 min), which the ECO's route of every wire then cleared.

::

    eco before:   setup -0.248 ns (TNS -0.81), hold -0.703 ns, slew violations 34
    eco repaired: setup 0.033 ns (TNS 0.00), hold 0.030 ns, slew violations 12
    eco after:    setup -0.880 ns (TNS -4.35), hold -0.012 ns, slew violations 32

The ECO's route of every wire again gave back its repair. After it the
worst paths are the half-period BIST mask inputs: ``bist_bm[18]`` passes a
hold delay cell (0.84 ns) that the repair put at the port, then a
``sg13g2_buf_1`` fanout that the route left on 289 fF (1.32 ns) to
``u_rowstore/g_macro[2].u_sram/bist_bm_q[18]``.

Sign-off's whole run (``make signoff``, f2ad133)::

    OPEN  slack     setup/func/slow: -0.9736 ns, bist_bm[18] to u_rowstore/g_macro[2].u_sram/bist_bm_q[18]; 11 of 13690 endpoints
                    hold/func/slow: -0.010542 ns, bist_din_q[27] to u_write_store g_entry[0].value[27] SCD; 4 of 13690
    OPEN  clocks    port_skew/func/slow/clk: 0.57458 ns, 4 of 4175 port registers over
                    slew/func/typ: 1119.8 ps, u_vlift/u_write_low/g_entry[3].value[23] CLK; 188 of 6521 pins over
    OPEN  electrical slew/func/slow: 32 pins over; worst fanout8987/A 1.858 ns
    PASS  equiv, rtl, gatesim, drc, lvs, antenna, routing, ir, power, bench, coverage, mutants

.. list-table::
   :header-rows: 1

   * - figure (sign-off's whole run)
     - d65491e
     - df7d4d0
   * - setup, slow
     - -1.291 ns, 43 endpoints (``use_stored``)
     - -0.974 ns, 11 endpoints (BIST mask inputs)
   * - recovery
     - -0.325 ns (``rst_n`` into ``u_hlift``)
     - met
   * - hold
     - -0.068 ns
     - -0.011 ns
   * - pins over 1.2 ns
     - 136
     - 32
   * - pins over 0.8 ns, B constraints
     - 1,736
     - 192
   * - port skew
     - 1.010 ns
     - 0.575 ns
   * - clock slew, typical
     - 401 ps
     - 1,120 ps (188 pins)
   * - power
     - 43.58 mW
     - 41.97 mW

The register copies and the reset pipeline did what they were for, and
the flow's transition target cut the pins over 0.8 ns by nine tenths.
What is left is the ECO's route of every wire, which moves slack by up to
0.9 ns, and the write FIFOs' gated entry trees, whose clock slew got worse
and which also made the global route's hold miss. A route of the changed
nets only would keep the repair (changed-nets ECO run record); the entry
trees need the tree built again around the entries' registers.

Not done: the flow with ``scan_mode`` held at 0 (review row K1), which
this build predates, so its views carry the port reset's arc through the
bypass mux; any trial on the entry trees.

Partition rebuilt with the pipelined odd step
=============================================

The partition of record missed setup by 0.891 ns through the vertical
engine's odd step, so the step now ends in a register and the write FIFOs
keep their oldest word in a register (commits 45784d4, c0b0c2f, design
review rows H1 to H7). We rebuilt the partition from a clean clone of
d65491e with the committed flow at 8 threads (``make rtl-snapshot
idwt-synth idwt-route idwt-final``, then ``make idwt-abstract``) and ran the
sign-off command whole on it at 6 jobs.

Stages
------

Synthesis to views took 1 h 37 min. The figures are the flow's own::

    1_2_yosys            0:20    28,481 cells (27,411 before)
    4_1_cts              2:22    setup -0.222 ns after repair (u_vlift/u_write_low head register's
                                 clock-gate enable), 514 hold buffers
    5_1_grt              4:53    no overflow; setup -0.352 ns after repair
    5_1_grt_unchain              setup -0.419 ns (TNS -3.52), hold met
    5_2_route           41:50    0 violations and no antenna net after its antenna loop
    5_4_eco             27:45    before: -0.958 ns (TNS -11.45), hold -0.108 ns, 308 slew pins
                                 repaired: +0.004 ns, hold +0.031 ns, 81 slew pins (163 cells)
                                 after its route of every wire: -1.274 ns (TNS -28.74),
                                 hold -0.074 ns, 115 slew pins
    5_5_eco_antennas    10:29    two rounds, no antenna net left

The same tree stage on the RTL before the change (a clone of 3821499 on
this machine) had read -0.329 ns at ``ev_sat``, so the odd step is no
longer the worst path at any stage.

Sign-off
--------

The whole run ends ``SIGNOFF FAIL`` on the record check only (its figures
are not those of ``runs/signoff.csv``), with slack, clocks and electrical
open and every other check passing, the kit's DRC, LVS, antennas,
equivalence, the RTL comparison and gate simulation included::

    fail setup/func/slow_1p08V_125C: -1.2913 ns, u_vlift/use_stored to u_vlift/stage3_even[3]; 43 of 13681 endpoints
    fail recovery/func/slow_1p08V_125C: -0.32466 ns, rst_n to u_hlift/low_window[134]/RESET_B; 20 endpoints
    fail hold/func/slow_1p08V_125C: -0.067845 ns, u_vlift/stage3_even[15] to u_vlift/u_write_low/g_entry[2].value[15]
    fail port_skew/func/slow_1p08V_125C/clk: 1.0095 ns, u_vlift/u_write_low/g_entry[2].value[31]/CLK at 4.042, mean 3.032
    fail slew/func/typ_1p20V_25C: 400.58 ps, the same register's clock pin; 151 of 6515 pins over
    fail slew/func/slow_1p08V_125C: 136 pins over; worst fanout8155/A 2.017 ns
    figures: synth_cells=28481 cell_area_um2=7.4915e+05 wire_length_um=2.9118e+06 power_mw=43.58

=====================================  ==================  ==================
                                       partition of record this rebuild
                                       (6af7ba4)           (d65491e)
=====================================  ==================  ==================
setup, slow corner                     -0.891 ns           -1.291 ns
output setup                           -0.455 ns           met
recovery                               met                 -0.325 ns
hold                                   +0.002 ns           -0.068 ns
pins over 1.2 ns                       78                  136
port skew / clock slew                 0.512 ns / 274 ps   1.010 ns / 401 ps
power                                  40.85 mW            43.58 mW
=====================================  ==================  ==================

Findings
--------

The pipeline did what it was for: the odd step and the output ports no
longer appear among the failing paths. Three things took their place.

The ECO's route of every wire turned a repaired +0.004 ns into -1.274 ns,
worse than the route it started from (-0.958 ns). This is the route that
gave back the repair on every earlier partition too, and it is the largest
single loss.

The worst path is now the even step, from ``use_stored``, one register
that selects the row-store word for all 64 bits of ``high_before``, through
the adder into ``stage3_even``. Copying the select per lane or registering
the row-store word before the mux are the candidate RTL fixes.

The head registers and the extra FIFO entries are clock-gated entries of
their own, and the write FIFOs' gated trees now reach 1.010 ns of port
skew and 401 ps of clock slew at ``u_write_low/g_entry[2]``. The reset's
recovery into ``u_hlift`` fails by 0.325 ns.

ECO with the changed nets only
------------------------------

The ECO's form that keeps every unchanged wire (``VDEC_ECO_REROUTE =
changed``) had met 139,192 violations by 30% of its first pass on an earlier
partition. Its first extraction ran in the ECO's own session, and that
extraction drops the router's patch wires from every net, so every kept
wire came to the router with minimum-area errors. The extraction now runs
in a session of its own (``flow/scripts/eco.tcl``). On a copy of this
rebuild's routed database, at 4 threads, with the same repair (152 cells
new or resized), the ECO destroyed the wires of 2,499 nets instead of
38,162, and the router went::

    first route (8 passes)   8712 784 605 222 179 169 168 162
    round 1 (148 nets)       1634 241 191 168 161 ...
    rounds 2 and 3           the same 148 nets, 161 each time
    eco after: setup -2.014 ns (TNS -71.97), hold 0.012 ns, slew violations 131

The 161 are Metal2 shorts between a new or resized cell's nets and kept
nets beside them (a tree leaf net against a new buffer's net, for
example). The rounds destroy the kept nets that the router's report names
and give back their guides, but the router put them back into the same
conflicts, so the form does not yet end clean, and its extraction with
shorts left is no timing figure. A first reading of the report matched
only 89 of 149 names, since the report escapes brackets; that is fixed.
The likely way out is to let the legalizer move the neighbours of each
new cell too and destroy their nets, which was not tried.

The rebuild is not adopted. It stays in the work folder of the clean
clone and is not the partition of record.

Sign-off's capacitance scale in the flow
========================================

The partition's second route (6d33d5b) read -1.117 ns of setup in the
flow's own extraction and -1.824 ns in the sign-off run. We extracted the
same database again with the platform's rules and got the flow's figure, so
the layout was not the cause. The sign-off command writes its corner SPEFs
with a capacitance unit of its own::

    slow_1p08V_125C.spef   *C_UNIT 1.12 PF
    typ_1p20V_25C.spef     *C_UNIT 1 PF
    fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

With the unit raised to 1.12 in a copy of our SPEF, the slow corner gives
exactly the sign-off figures (-1.824 ns on 275 endpoints, hold -0.166 ns).
The flow had repaired every stage with the platform's one set of layer
values, 12% below what sign-off reads at the slow corner and 12% above at
the fast one.

Fix
---

``flow/scripts/layer_rc.tcl`` (``LAYER_PARASITICS_FILE`` at both levels)
reads the platform's layer values and gives each corner its own copy with
the capacitance scaled by ``VDEC_CAP_SCALE`` (slow 1.12, fast 0.88, typ
1.0). The ECO's extraction writes one SPEF per corner with the same
``C_UNIT`` and reads each with ``read_spef -corner``. Its first figures on
the second route now agree with the sign-off run of record::

    eco before: setup -1.825 ns (TNS -176.86), hold -0.221 ns, slew violations 523, capacitance violations 3

against -1.117 ns and 318 slew violations before. On the partition's tree
database with placement estimates, the scale moves the worst setup slack
from -0.22 to -0.51 ns.

What it changes
---------------

Neither level's database of record was built with the scale. The partition
must be routed again to see what the repair makes of the larger loads, and
the top's route of record was repaired without it. The hold figure above
(-0.221 ns) is the flow's SDC with the scan enable free, which is why it
differs from sign-off's functional-mode -0.166 ns.

Flat timing
-----------

Flat timing (``make flat-timing``) now reads each SPEF through a copy with
the corner's ``C_UNIT``. On the top's one-pass route and the partition's
second route it took 2.3 minutes and gave the top's sign-off figures
exactly::

    scope mode corner    setup ns       TNS  fail   hold ns       TNS  fail
    flat func slow         -9.744 -1809.649  3013    -0.650   -60.967   382
    flat func fast          1.404     0.000     0    -0.593  -104.050   935
    flat shift slow        17.461     0.000     0    -0.650   -67.585   409
    flat shift fast        18.691     0.000     0    -0.593  -112.625   962

against -9.7439 ns, -0.65019 ns and -0.59301 ns in the top's sign-off run.
These are the figures of a route with 61,010 violations. The top's SPEF
also names nets that its netlist lacks (3,581 warnings, the first on
``ANTENNA_590``), and 28 nets miss loads, which the check reports as
failures and which have not been traced yet. With the ``C_UNIT`` line of
the partition's SPEF changed to ``1000 FF``, the session failed as it
should::

    FAIL idwt func slow: no '*C_UNIT 1 PF' line in /tmp/bad_cunit.spef

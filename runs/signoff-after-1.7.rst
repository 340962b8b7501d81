Sign-off with the added own reports
===================================

Three own reports were added after release 1.7's commit ``58a612e``: ``make density``, ``make sync-random`` and
``make clear-order`` (run records Metal density and Synchronizers that resolve late). To run them inside one whole
sign-off with the rest, ``make signoff THREADS=8`` was run from a clean clone of ``00cfff4``, with an empty build
folder and ``HOME`` set to an empty folder. It is not a release run (no ``--release``), so the release-only fault
of the gate pins was not planted. Nothing in ``rtl/``, ``tb/``, ``model/``, ``constraints/``, ``flow/``, ``eco/``
or ``signoff/`` differs from ``58a612e``.

The flow rebuilt the same layout (final DEF SHA-256 ``52c3d9006b2204ba...``, as the release run). The run took
113 minutes beside a CI run and ended with ``signoff target: all steps pass``::

   PASS  faults       23 of 23 items passed, 2662 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pfs: 32 passed; not applicable: rebuilt, levels
   sclk_skew      pass  0.453 ns (limit 0.6)
   sclk_insertion pass  3.257 ns (limit 3.5) at u_fold.e0_lane[1]$_DFF_P_/CLK, over 7573 flops and 16 macro clock pins
   sync-random: pass, 80 runs with 22 listed misses
   density: pass
   clear order ss_100C_1v60: pass
   clear order ff_n40C_1v95: pass
   proofs: pass
   bad inputs: all caught
   final cases: all caught

The sign-off's figures equal the release run's: setup +1.071 ns, hold +0.135 ns, 124.24 mW and 30,938 synthesized
cells. Every other own report of ``make signoff`` passed as well (product rules, clock report, scan flush, capture
test, unknown outputs, zero-pair saturation, fold bounds, the bench at 8 channels and at 12.8 ns, spare reach).

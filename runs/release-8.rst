Release 1.7 run
===============

Release 1.7 is an all-layer revision in release 1.2's footprint: release 1.6's lost-request flag in the RTL, the
status requests after a reset counted across the crossing (``runs/reset-requests-1.rst``) and the layout made anew
(``runs/layout-8.rst``). The record run (``make signoff SIGNOFF_FLAGS=--record THREADS=8``) ran on the working build
of ``0976cc2``, and its figures were committed in ``58a612e``. ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` then
ran from a clean clone of ``58a612e`` beside the locked files, with an empty build folder and ``HOME`` set to an empty
folder, in 113 minutes with the own reports. Its final DEF has SHA-256 ``52c3d9006b2204ba...``, as the record run's and
the ECO start check's default.

Verdict
-------

Lines of the sign-off's output::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  frozen       3 of 3 items passed, 178 s
   PASS  crossings    11 of 11 items passed, 181 s
   PASS  placement    4 of 4 items passed, 1250 s
   PASS  antenna      1 of 1 items passed, 1277 s
   PASS  equiv        6 of 6 items passed, 1375 s
   PASS  bench        16 of 16 items passed, 1393 s
   PASS  grid         7 of 7 items passed, 1404 s
   PASS  coverage     3 of 3 items passed, 1456 s
   PASS  parasitics   3 of 3 items passed, 1501 s
   PASS  electrical   19 of 19 items passed, 1501 s
   PASS  corners      12 of 12 items passed, 1502 s
   PASS  slack        45 of 45 items passed, 1502 s
   PASS  macros       7 of 7 items passed, 1502 s
   PASS  rtl          7 of 7 items passed, 1611 s
   PASS  clocks       16 of 16 items passed, 1658 s
   PASS  constrained  19 of 19 items passed, 1658 s
   PASS  exceptions   3 of 3 items passed, 1658 s
   PASS  sdc          23 of 23 items passed, 1658 s
   PASS  routing      6 of 6 items passed, 1685 s
   PASS  lvs          10 of 10 items passed, 1690 s
   PASS  mutants      2 of 2 items passed, 1832 s
   PASS  drc          3 of 3 items passed, 2396 s
   PASS  gatesim      24 of 24 items passed, 2555 s
   PASS  power        4 of 4 items passed, 2587 s
   PASS  ir           2 of 2 items passed, 2674 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       24 of 24 items passed, 2714 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pfs: 32 passed; not applicable: rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7
     - release 1.6
   * - setup, func, ss_100C_1v60, sclk at 10.0 ns
     - +1.071 ns
     - +1.152 ns
   * - hold, func, ff_n40C_1v95 and ss_100C_1v60
     - +0.135 ns and +0.542 ns
     - +0.134 ns and +0.484 ns
   * - shift mode, setup at ss and hold at ff
     - +1.546 ns and +0.135 ns
     - +1.098 ns and +0.134 ns
   * - power at the workload, tt_025C_1v80
     - 124.24 mW (goal 140.0 mW), of which the clock network 16.85 mW
     - 124.06 mW
   * - static IR drop, straps fed along their length
     - 0.034% (0.61 mV)
     - 0.034% (0.61 mV)
   * - frozen against release 1.2's footprint
     - outline, pins and pin order kept
     - release 1.5's final DEF, 34 nets rerouted
   * - synthesized and placed cells
     - 30,938 and 46,294
     - 31,051 (patched RTL), release 1.5's layout
   * - faults
     - 24 caught
     - 20 caught
   * - mutants
     - 28 of 30 and 19 of 20
     - 28 of 30 and 19 of 20

Own reports
-----------

Every step of ``make signoff`` after the sign-off passed in the same run: product rules with no exception, the clock
report (sclk skew 0.453 ns and insertion 3.257 ns, hclk 0.302 and 2.605 ns), the scan flush of 8,520 flip-flops in
eight chains and the capture test on the final netlist, the unknown-output check, the zero-pair saturation test, the
fold's flags at its bounds, the bench at 8 channels and at 16 channels with sclk at 12.8 ns, the spare reach (0 of
31,138 logic cells beyond 230 um, worst 217.2 um), the survivors' proofs, ``make bad-inputs`` and ``make
final-cases`` (every spoiled case caught)::

   product rules: no exception
   clock report: all pass
   scan-capture: pass
   xcheck: pass
   zero-count: pass
   fold-bounds: pass
   bench-8: pass
   bench-16 at 12.8 ns: pass
   reach    pass  0 of 31138 logic cells farther than 230.0 um from a group, worst 217.2 um
   proofs: pass
   bad inputs: all caught
   final cases: all caught
   signoff target: all steps pass

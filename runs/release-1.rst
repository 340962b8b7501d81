Closure sign-off and release run
================================

After the closure of the first sign-off's findings (``runs/assertions.rst``, ``runs/scan-enable.rst``,
``runs/timing-paths.rst``, ``runs/route-2.rst``, ``runs/ir-edge.rst`` and the mutant record), ``make signoff
SIGNOFF_FLAGS=--record`` was run from a clean checkout of commit ``213c41c``. It rebuilt every stage from the
committed files, took 26 minutes and wrote ``runs/signoff.csv``, which commit ``d82a9f8`` holds. The sign-off
command refuses ``--record`` together with ``--release``, so the release run followed as ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of ``d82a9f8``, whose design files are those of ``213c41c``. The two
runs built the same final layout (DEF SHA-256 ``14a0936e455ac1ba...``).

The first attempt at ``62365dc`` failed the crossing check in the shift mode, because timing ``scan_en`` as data
brings the test-mode reset bypass into the capture paths (see ``runs/scan-enable.rst``). Commit ``213c41c`` lists
those crossings for the shift mode.

Run at ``213c41c``, with ``--record``:

::

   PASS  crossings    11 of 11 items passed, 153 s
   PASS  gatesim      22 of 22 items passed, 307 s
   PASS  slack        45 of 45 items passed, 337 s
   PASS  mutants      2 of 2 items passed, 459 s
   PASS  lvs          10 of 10 items passed, 729 s
   PASS  drc          3 of 3 items passed, 1434 s
   PASS  goals        3 of 3 items passed, 0 s
           goals die_area_um2 8.3555e+06 (at most 8.4e+06)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own reports in the same ``make signoff``:

::

   rule 1, clock nets above the leaf buffers on met3 and met4 at double spacing          0 exceptions
   rule 2, one free site beside each cell with five or more signal pins                  0 exceptions
   rule 3, no met4 shape of the block in a reserved band                                 0 exceptions
   sclk_skew      pass  0.472 ns (limit 0.6), from 2.601 at u_fold.g_lane[0].u_lane.u_sram_low.u_macro/clk1 to 3.073 at u_predict.spec_count[30]$_DFF_PP0_/CLK
   sclk_insertion pass  3.226 ns (limit 3.5) at u_predict.spec_count[30]$_DFF_PP0_/CLK, over 7533 flops and 16 macro clock pins
   utilization    pass  45.1% of 6135009 um2 (limit 50%)
   scan_shift: pass in 1 s
   xcheck: pass
   zero-count: pass

Release run at ``d82a9f8``, with ``--release``:

::

   PASS  slack        45 of 45 items passed, 242 s
   PASS  drc          3 of 3 items passed, 1556 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pfs: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff target: all steps pass

It took 28 minutes. The report marks it as a release, its figures equal those recorded at ``213c41c``, and the
project's own reports gave the same lines as above (product rules 0, 0 and 0, sclk skew 0.472 ns, insertion 3.226
ns, scan flush, unknown-output check and zero-pair test passing).

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - second whole sign-off, ``5655189``
     - ``213c41c`` and release ``d82a9f8``
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks, die-area goal met
   * - setup slack, func, ss
     - +0.042 ns
     - +0.698 ns
   * - hold slack, func, ff
     - +0.080 ns
     - +0.082 ns
   * - setup slack, shift, ss
     - +2.353 ns
     - +2.087 ns
   * - endpoints timed (``scan_en`` now among them)
     - 36,858
     - 45,335
   * - timing exceptions, case analysis included
     - 16
     - 15
   * - sclk latency and skew (sign-off, registers)
     - 2.79, 0.25 ns
     - 3.11, 0.37 ns
   * - sclk skew and insertion, macros included (own report)
     - 0.275, 2.877 ns
     - 0.472, 3.226 ns
   * - router markers, counted and uncounted
     - 103 (21 and 82)
     - 21, all of the false notch class
   * - global-route overflow
     - 6 edges, one track each
     - 4 edges, one track each
   * - static drop, fed along the straps
     - 0.061%
     - 0.049% (``VDD``), 0.041% (``VSS``)
   * - static drop, fed at the strap ends
     - not run
     - 0.349%, from ``runs/ir-edge.rst``
   * - placed cells, cell area
     - 36,838, 429,750 um^2
     - 36,410, 430,846 um^2
   * - power at tt, workload
     - 145.8 mW
     - 145.0 mW
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The clock tree lost margin. The sclk insertion delay rose by 0.35 ns to 3.23 ns, 0.27 ns under the limit of 3.5 ns,
and the skew with the macros' clock pins by 0.20 ns to 0.47 ns. The latest leaf is a register of the predictor's
spectrum counter. The placement changed with the chain ends, the gap blockage and the grid, and the tree was not
read further. Paths through the SRAMs rest on their typical-only view, and their power on the 8 mW added for each,
so those figures are estimates. Metal density fill was not inserted, and the DRC deck did not check density.

Release 1.1 sign-off
====================

Release 1.1 follows the power recovery of ``runs/power-1.rst``: the filter bank's tap store and the FFT's delay
lines became addressed stores with a gate for each word, the memory macros' unused port-1 clock runs only during the
clear after reset, and the fix of ``runs/route-4.rst`` keeps cells out of two strips beside gap 2-3. The outline is
frozen at that of release 1.0, and every pin keeps its place. ``make signoff SIGNOFF_FLAGS=--record`` was run at
commit ``2aff8fa`` and wrote ``runs/signoff.csv``, which commit ``a7bfb20`` holds. The release run followed as ``make
signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``a7bfb20``, with an empty build folder. The two runs built
the same final layout (DEF SHA-256 ``5245e1a71667a64c...``).

Run at ``2aff8fa``, with ``--record``:

::

   PASS  crossings    11 of 11 items passed, 155 s
   PASS  bench        16 of 16 items passed, 212 s
   PASS  gatesim      24 of 24 items passed, 295 s
   PASS  slack        45 of 45 items passed, 302 s
   PASS  power        4 of 4 items passed, 312 s
   PASS  clocks       16 of 16 items passed, 350 s
   PASS  mutants      2 of 2 items passed, 405 s
   PASS  lvs          10 of 10 items passed, 668 s
   PASS  drc          3 of 3 items passed, 1210 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own reports in the same ``make signoff``:

::

   rule 1, clock nets above the leaf buffers on met3 and met4 at double spacing          0 exceptions
   rule 2, one free site beside each cell with five or more signal pins                  0 exceptions
   rule 3, no met4 shape of the block in a reserved band                                 0 exceptions
   sclk_skew      pass  0.333 ns (limit 0.6), from 2.626 at u_fold.g_lane[1].u_lane.u_sram_low.u_macro/clk0 to 2.959 at u_predict.p_bin[2]$_DFF_P_/CLK
   sclk_insertion pass  3.106 ns (limit 3.5) at u_predict.p_bin[2]$_DFF_P_/CLK, over 7548 flops and 16 macro clock pins
   utilization    pass  45.6% of 6135009 um2 (limit 50%)
   scan_shift: pass in 0 s
   xcheck: pass
   zero-count: pass
   bench-8: pass
   signoff target: all steps pass

Release run at ``a7bfb20``, with ``--release``, from a clean checkout and an empty build folder:

::

   PASS  bench        16 of 16 items passed, 139 s
   PASS  power        4 of 4 items passed, 371 s
   PASS  slack        45 of 45 items passed, 400 s
   PASS  mutants      2 of 2 items passed, 448 s
   PASS  clocks       16 of 16 items passed, 457 s
   PASS  lvs          10 of 10 items passed, 684 s
   PASS  drc          3 of 3 items passed, 1187 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pfs: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff target: all steps pass

The report marks it as a release, its figures equal those recorded at ``2aff8fa``, and the project's own reports
gave the same lines as the record run (product rules 0, 0 and 0, sclk skew 0.333 ns, insertion 3.106 ns, scan
flush, unknown-output check, zero-pair test and bench at 8 channels passing). A first release run from the same
checkout was started with ``HOME`` unset. Its layout was the same, but the layout extractor of the LVS check crashed
at start-up (exit -11), so that run ended SIGNOFF FAIL on ``lvs`` alone. The extractor starts normally with
``HOME`` set, even to an empty folder, and the run above was made so.

Two commits after ``a7bfb20`` change only the project's own tests, which ``make signoff`` does not read: the power
report checks its activity file before its database (``65d35b7``), and the equivalence job takes the RTL's x as
don't-care (``92be6b9``, ``tools/README.rst``).

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - release 1.0, ``4075414``
     - release 1.1, ``a7bfb20``
   * - verdict
     - SIGNOFF PASS, 30 checks with the record
     - SIGNOFF PASS, 30 checks with the record
   * - ``power_mw``, goal 138.0 in release 1.1
     - 145.79
     - 120.57
   * - of which the macros' own view and the 64 mW budget
     - 98.7
     - 81.67
   * - setup slack, func, ss
     - +0.728 ns
     - +0.573 ns
   * - hold slack, ff and ss
     - +0.109 ns, +0.440 ns
     - +0.078 ns, +0.432 ns
   * - shift mode setup at ss
     - +2.050 ns
     - +1.751 ns
   * - sclk skew and insertion (clock report)
     - 0.282 ns, 2.748 ns
     - 0.333 ns, 3.106 ns
   * - static drop, fed along the straps, and at the strap ends
     - 0.049%, 0.348%
     - 0.041%, 0.301%
   * - bench runs, mutants caught (all, control)
     - 12, 29 of 30, 18 of 20
     - 12, 27 of 30, 19 of 20
   * - synthesized and placed cells
     - 26,015, 36,213
     - 28,261, 40,342
   * - cell area
     - 430,950 um^2
     - 458,712 um^2
   * - signal wire length
     - 1,539,220 um
     - 1,724,590 um
   * - global-route overflow before detailed routing
     - 22 edges, one track each
     - 8 edges, one track each
   * - die
     - 3,657.0 x 2,284.8 um, 8,355,514 um^2
     - the same, frozen

Hold at ff fell from +0.109 ns to +0.078 ns. Repair at global route leaves +0.110 ns, and detailed routing takes the
rest; no target asks for more than zero. The mutants' survivors are discussed in ``runs/mutants.rst``.

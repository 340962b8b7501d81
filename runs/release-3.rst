Release 1.2 sign-off
====================

Release 1.2 adds the clamp flags of profile header word 3 as a functional ECO on the routed database of release 1.1
(``runs/eco-1.rst``). The RTL and scripts of release 1.1 are unchanged, so each run first rebuilds release 1.1 in
``build/pfs`` and checks its DEF against the SHA-256 of release 1.1, then applies the patches of ``eco/`` and the ECO
in ``build/eco``. ``make signoff SIGNOFF_FLAGS=--record`` was run at commit ``4a528f7`` and wrote the ``pfs-eco``
rows of ``runs/signoff.csv``, which commit ``77233c8`` holds. The release run followed as ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of ``77233c8``, with an empty build folder and ``HOME`` set to an
empty folder. Both runs started from the release 1.1 DEF (SHA-256 ``5245e1a71667a64c...``) and built the same final
layout (DEF SHA-256 ``a9504e9dcc02eeaf...``).

Run at ``4a528f7``, with ``--record``:

::

   PASS  frozen       6 of 6 items passed, 476 s
           note: clock_tree: frozen.except allows 12 changes
   PASS  equiv        6 of 6 items passed, 411 s
   PASS  bench        16 of 16 items passed, 422 s
   PASS  slack        45 of 45 items passed, 607 s
   PASS  clocks       16 of 16 items passed, 670 s
   PASS  mutants      2 of 2 items passed, 839 s
   PASS  gatesim      24 of 24 items passed, 941 s
   PASS  power        4 of 4 items passed, 967 s
   PASS  ir           2 of 2 items passed, 1044 s
   PASS  lvs          10 of 10 items passed, 1076 s
   PASS  drc          3 of 3 items passed, 1704 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pfs-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own reports in the same ``make signoff``, on the ECO's database and sources:

::

   rule 1, clock nets above the leaf buffers on met3 and met4 at double spacing          0 exceptions
   rule 2, one free site beside each cell with five or more signal pins                  0 exceptions
   rule 3, no met4 shape of the block in a reserved band                                 0 exceptions
   sclk_skew      pass  0.345 ns (limit 0.6), from 2.631 at u_fold.g_lane[1].u_lane.u_sram_low.u_macro/clk0 to 2.977 at u_predict.p_bin[3]$_DFF_P_/CLK
   sclk_insertion pass  3.126 ns (limit 3.5) at u_predict.p_bin[3]$_DFF_P_/CLK, over 7560 flops and 16 macro clock pins
   utilization    pass  45.6% of 6135009 um2 (limit 50%)
   scan chains: 8504 flops in 8 chains of module pfs
   scan_shift: pass in 1 s
   xcheck: pass
   zero-count: pass
   bench-8: pass
   signoff target: all steps pass

Release run at ``77233c8``, with ``--release``, from a clean checkout and an empty build folder:

::

   eco: start DEF build/pfs/final/pfs.def has SHA-256 5245e1a71667a64c3893f08acc076bd82a53ded093acdae68bae6a5ba94906ef
   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 379 s
   PASS  bench        16 of 16 items passed, 402 s
   PASS  frozen       6 of 6 items passed, 518 s
           note: clock_tree: frozen.except allows 12 changes
   PASS  slack        45 of 45 items passed, 584 s
   PASS  clocks       16 of 16 items passed, 662 s
   PASS  rtl          7 of 7 items passed, 747 s
   PASS  mutants      2 of 2 items passed, 780 s
   PASS  gatesim      24 of 24 items passed, 853 s
   PASS  power        4 of 4 items passed, 866 s
   PASS  ir           2 of 2 items passed, 946 s
   PASS  lvs          10 of 10 items passed, 1053 s
   PASS  drc          3 of 3 items passed, 1683 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pfs-eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff target: all steps pass

The report marks it as a release, with nothing left out, and its figures equal those recorded at ``4a528f7``. The
lock was compared (the limits file of the specification, unchanged). The project's own reports gave the same lines as
the record run: product rules 0, 0 and 0, sclk skew 0.345 ns, insertion 3.126 ns, the scan flush through 8,504
flops in eight chains, and the unknown-output check, the zero-pair test and the bench at 8 channels passing.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - release 1.1, ``a7bfb20``
     - release 1.2, ``77233c8``
   * - verdict
     - SIGNOFF PASS, 30 checks with the record
     - SIGNOFF PASS, 31 checks with the record and the frozen check
   * - DEF SHA-256
     - ``5245e1a71667a64c...``
     - ``a9504e9dcc02eeaf...``
   * - cells added, moved, removed, resized
     -
     - 75, 0, 0, 0
   * - nets rerouted
     -
     - 235
   * - synthesized cells, placed cells
     - 28,261, 40,342
     - 28,300, 40,417
   * - cell area
     - 458,712 um^2
     - 459,551 um^2
   * - power, tt_025C_1v80, workload
     - 120.57 mW
     - 120.68 mW
   * - setup at ss
     - +0.573 ns
     - +0.568 ns
   * - hold at ff, at ss
     - +0.078 ns, +0.432 ns
     - +0.080 ns, +0.433 ns
   * - shift setup at ss
     - +1.751 ns
     - +1.745 ns
   * - sclk skew, insertion at ss
     - 0.333 ns, 3.106 ns
     - 0.345 ns, 3.126 ns
   * - static IR drop
     - 0.041%
     - 0.041%
   * - wire length
     - 1,724,590 um
     - 1,741,520 um
   * - throughput, dump
     - 1.000, 83.6 us
     - 1.000, 83.6 us
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - rtl check, points on random cycles
     - 332 of 25,972
     - 329 of 26,008

The release 1.2 column equals the record run's, since both built the same layout. Release 1.1's figures are those of
``runs/release-2.rst``. CI (``.ci/run``) passed on a clean clone of ``4a528f7``.

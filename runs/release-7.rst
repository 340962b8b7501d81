Release 1.6 run
===============

Release 1.6 is release 1.5's layout with the lost-request flag made in the metal layers alone with eleven spares
(``runs/metal-1.rst``). The record run (``make signoff SIGNOFF_FLAGS=--record THREADS=8``) ran from a clean clone of
``30ad2cd`` in 69 minutes, and its figures were committed in ``255052f``. ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` then ran from a clean clone of ``255052f`` beside the locked files, with an empty build folder and
``HOME`` set to an empty folder. It rebuilt release 1.5's base, whose final DEF has SHA-256 ``1b6797d0ab61aeb5...``
as the ECO's start check requires, made the ECO, whose final DEF has SHA-256 ``b725aa486fa3acb8...`` as in the record
run and the working build, and signed off ``signoff/pfs-eco.toml``, in 69 minutes with the own reports.

Verdict
-------

Lines of the sign-off's output, the remaining checks' lines omitted::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 224 s
   PASS  equiv        6 of 6 items passed, 987 s
   PASS  bench        16 of 16 items passed, 998 s
   PASS  slack        45 of 45 items passed, 1099 s
   PASS  clocks       16 of 16 items passed, 1187 s
   PASS  rtl          7 of 7 items passed, 1236 s
   PASS  lvs          10 of 10 items passed, 1374 s
   PASS  mutants      2 of 2 items passed, 1419 s
   PASS  power        4 of 4 items passed, 1970 s
   PASS  drc          3 of 3 items passed, 1998 s
   PASS  gatesim      24 of 24 items passed, 2035 s
   PASS  ir           2 of 2 items passed, 2056 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       20 of 20 items passed, 1122 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pfs-eco: 32 passed; not applicable: rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.5
   * - setup, func, ss_100C_1v60, sclk at 10.0 ns
     - +1.152 ns
     - +1.152 ns
   * - hold, func, ff_n40C_1v95 and ss_100C_1v60
     - +0.134 ns and +0.484 ns
     - +0.134 ns and +0.484 ns
   * - shift mode, setup at ss and hold at ff
     - +1.098 ns and +0.134 ns
     - +1.098 ns and +0.134 ns
   * - power at the workload, tt_025C_1v80
     - 124.06 mW (goal 140.0 mW), of which the clock network 16.40 mW
     - 124.05 mW
   * - static IR drop, straps fed along their length
     - 0.034% (0.61 mV)
     - 0.034% (0.61 mV)
   * - frozen against release 1.5's final DEF
     - base layers, pins, pin order, outline, met5 and via4 unchanged; 0 cells added, removed, resized or moved; 34
       nets rerouted
     - release 1.2's outline, pins and pin order
   * - synthesized cells, placed cells, cell area
     - 31,051 from the patched RTL, 45,346, 503,676 um^2
     - 30,864, 45,346, 503,676 um^2
   * - mutants, on the patched RTL
     - 28 of 30 over all modules and 19 of 20 in control logic
     - the same
   * - faults
     - 20 of 20 caught: release 1.5's 16, the gate fault now in the final netlist, and four of the flag and of a
       commit against ``hrst_n``
     - 16 of 16
   * - bench
     - twelve runs, the flag checked in every status packet, ``rtl_simulation_s`` 12.6 s
     - 10.8 s
   * - DRC
     - 0
     - 0

The survivors are release 1.5's three, none in the flag's logic (``runs/mutants.rst``). The bench also passed on the
synthesized and the edited netlist from three random starts and all ones (gatesim), so the flag's runs ran on the
spares. The paths through the used spares, read on the record run's parasitics of the same database, keep +1.927 ns of
setup at ss and +0.273 ns of hold at ff (``runs/metal-1.rst``).

Own reports
-----------

All ran in the same ``make signoff`` on the ECO's database and sources, the spoiled-input cases on the base's, and
passed:

::

   product rules: no exception
   sclk_skew      pass  0.431 ns (limit 0.6)
   sclk_insertion pass  3.412 ns (limit 3.5)
   hclk skew 0.312 ns, insertion 2.601 ns, over 944 flops (no limit)
   scan chains: 8505 flops in 8 chains of module pfs
   scan-capture: pass
   spare reach: all pass
   eco cases: all caught
   proofs: pass
   bad inputs: all caught
   final cases: all caught
   signoff target: all steps pass

Not run in it: the 78.125 MHz power of release 1.6 and ``make parity-phase``, which ran once on release 1.5's RTL
outside (``runs/mutants.rst``).

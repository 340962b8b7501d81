Release 1.5 run
===============

Release 1.5 is release 1.4's 100 MHz block with spare cells in the base layout and clock trees built down to clock
units, laid out again in release 1.2's footprint (``runs/spares-1.rst``, ``runs/clock-2.rst``). The record run
(``make signoff SIGNOFF_FLAGS=--record THREADS=8``) ran from a clean clone of ``f8f28ca`` and its figures were
committed in ``3045774``. ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` then ran from a clean clone of ``3045774``
beside the locked files, with an empty build folder and ``HOME`` set to an empty folder, in 58 minutes. Its final
DEF has SHA-256 ``1b6797d0ab61aeb5...``, the same as the record run's layout and the working build's.

Verdict
-------

Lines of the sign-off's output, the remaining checks' lines omitted::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 149 s
   PASS  slack        45 of 45 items passed, 1037 s
   PASS  clocks       16 of 16 items passed, 1199 s
   PASS  mutants      2 of 2 items passed, 1414 s
   PASS  gatesim      24 of 24 items passed, 1533 s
   PASS  power        4 of 4 items passed, 1589 s
   PASS  ir           2 of 2 items passed, 1670 s
   PASS  drc          3 of 3 items passed, 1746 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       16 of 16 items passed, 851 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pfs: 32 passed; not applicable: rebuilt, levels

The run's main figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.4
   * - setup, func, ss_100C_1v60, sclk at 10.0 ns
     - +1.152 ns
     - +1.320 ns
   * - hold, func, ff_n40C_1v95 and ss_100C_1v60
     - +0.134 ns and +0.484 ns
     - +0.150 ns and +0.548 ns
   * - shift mode, setup at ss and hold at ff
     - +1.098 ns and +0.134 ns
     - +1.869 ns and +0.150 ns
   * - power at the workload, tt_025C_1v80
     - 124.05 mW (goal 140.0 mW), of which the clock network 16.40 mW
     - 118.20 mW
   * - static IR drop, straps fed along their length
     - 0.034% (0.61 mV)
     - 0.034% (0.61 mV)
   * - synthesized cells, placed cells, cell area
     - 30,864, 45,346, 503,676 um^2
     - 30,864, 473,901 um^2
   * - mutants
     - 28 of 30 over all modules and 19 of 20 in control logic
     - the same
   * - faults
     - 16 of 16 caught, the capture fault included
     - 15 of 15
   * - bench
     - throughput 1.000, dump 83.2 us, ``rtl_simulation_s`` 10.8 s
     - 12.1 s
   * - DRC
     - 0
     - 0

The mutant draw's survivors are the detector tag, ``status_req_s`` without reset and the FFT's position bit, each with
its reason in ``runs/mutants.rst``. The power rose by 5.85 mW, mostly in the clock units' drivers and gate copies;
the spares, tied and still, draw only leakage.

Own reports
-----------

All ran in the same ``make signoff`` and passed:

::

   product rules: no exception
   hclk skew 0.312 ns, insertion 2.601 ns, over 944 flops (no limit)
   sclk_skew      pass  0.431 ns (limit 0.6), from 2.818 at u_subint.length[2]$_DFFE_PP0P_/CLK to 3.249 at
                        u_pfb.u_store.g_addressed.g_word[15].word[46]$_DFF_P_/CLK
   sclk_insertion pass  3.412 ns (limit 3.5) at u_pfb.u_store.g_addressed.g_word[15].word[46]$_DFF_P_/CLK, over 7560
                        flops and 16 macro clock pins
   scan_shift: pass
   scan-capture: pass
   xcheck: pass
   zero-count: pass
   fold-bounds: pass
   bench-8: pass
   bench-16 at 12.8 ns: pass
   bad inputs: all caught
   spare reach: all pass
   final cases: all caught
   signoff target: all steps pass

78.125 MHz product
------------------

On the same layout, with the parasitics of the record run:

- setup with sclk at 12.8 ns, the func constraints with only the period changed, read by ``flow/worst_paths.tcl``:
  +3.951 ns on sclk paths at ss. The crossing bounds stay at 10.0 ns, whose worst path, from the host receiver's
  count word into ``u_subint.arm_decision[47]``, keeps +1.436 ns.
- ``make power POWER_PERIOD_NS=12.8``: 48.68 mW of instance power, 112.68 mW with the 8 mW budget per macro (the own
  report; the sign-off's power check ran at 100 MHz only).

Supply drop fed at the strap ends
---------------------------------

``make edge-ir`` on the record run's build (the straps fed only at their two ends, ``signoff/pfs-edge.toml`` written
again and unchanged): 0.326% (5.87 mV) on ``VDD`` and 0.312% (5.61 mV) on ``VSS``, worst at a clock buffer and a
clock unit's driver in the channel beside gap 1-2, against 3% (release 1.4: 0.306% and 0.295%).

Not run
-------

The other two placer starts were taken to the hand-off views by the flow, not through the sign-off
(``runs/clock-2.rst``).

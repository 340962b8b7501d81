Release 1.4 run
===============

Release 1.4 is release 1.3's 100 MHz block with every clock gate's test pin on ``scan_en``, laid out again in
release 1.2's footprint (``runs/test-1.rst``, ``runs/clock-1.rst``). The record run (``signoff run
signoff/pfs.toml --record``) ran at ``d53f91c`` and its figures were committed in ``79462c8``. ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` then ran from a clean clone of ``6b749d4`` beside the locked files, with an empty
build folder and ``HOME`` set to an empty folder, in 55 minutes. Its final DEF has SHA-256 ``5df487d3b27e3659...``,
the same as the record run's layout.

Verdict
-------

Lines of the sign-off's output, the remaining checks' lines omitted::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 142 s
   PASS  slack        45 of 45 items passed, 838 s
   PASS  mutants      2 of 2 items passed, 1153 s
   PASS  gatesim      24 of 24 items passed, 1432 s
   PASS  power        4 of 4 items passed, 1458 s
   PASS  ir           2 of 2 items passed, 1534 s
   PASS  drc          3 of 3 items passed, 1648 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       15 of 15 items passed, 827 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pfs: 32 passed; not applicable: rebuilt, levels

The run's main figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
   * - setup, func, ss_100C_1v60, sclk at 10.0 ns
     - +1.320 ns
   * - hold, func, ff_n40C_1v95 and ss_100C_1v60
     - +0.150 ns and +0.548 ns
   * - shift mode, setup at ss and hold at ff
     - +1.869 ns and +0.150 ns
   * - power at the workload, tt_025C_1v80
     - 118.20 mW (goal 140.0 mW)
   * - static IR drop, straps fed along their length
     - 0.034% (0.61 mV)
   * - synthesized cells, cell area
     - 30,864, 473,901 um^2
   * - mutants
     - 28 of 30 over all modules and 19 of 20 in control logic
   * - faults
     - 15 of 15 caught, the capture fault included
   * - bench
     - throughput 1.000, dump 83.2 us, ``rtl_simulation_s`` 12.1 s
   * - DRC
     - 0

The mutant draw's survivors are the detector tag, ``status_req_s`` without reset and the FFT's position bit, each with
its reason in ``runs/mutants.rst``.

Own reports
-----------

All ran in the same ``make signoff`` and passed:

::

   product rules: no exception
   sclk_skew      pass  0.277 ns (limit 0.6), from 2.680 at u_predict.pending_settle$_DFF_PP0_/CLK to 2.956 at
                        u_fft.g_stage[3].u_line.g_shift.word[7]$_DFF_P_/CLK
   sclk_insertion pass  3.104 ns (limit 3.5) at u_fft.g_stage[3].u_line.g_shift.word[7]$_DFF_P_/CLK, over 7560
                        flops and 16 macro clock pins
   scan chains: 8504 flops in 8 chains of module pfs
   scan_shift: pass
   scan-capture: pass
   xcheck: pass
   zero-count: pass
   fold-bounds: pass
   bench-8: pass
   bench-16 at 12.8 ns: pass
   bad inputs: all caught
   signoff target: all steps pass

78.125 MHz product
------------------

On the same layout, with the parasitics of the release run:

- setup with sclk at 12.8 ns, the func constraints with only the period changed, read by ``flow/worst_paths.tcl``:
  +3.827 ns on sclk paths at ss. The crossing bounds stay at 10.0 ns, whose worst path, from the host receiver's
  count word into ``u_subint.arm_decision[47]``, keeps +1.868 ns.
- ``make power POWER_PERIOD_NS=12.8``: 43.99 mW of instance power, 107.99 mW with the 8 mW budget per macro (the own
  report; the sign-off's power check ran at 100 MHz only).

Supply drop fed at the strap ends
---------------------------------

``make edge-ir`` on the release build (the straps fed only at their two ends, ``signoff/pfs-edge.toml`` written again
and unchanged): 0.306% (5.51 mV) on ``VDD`` and 0.295% (5.32 mV) on ``VSS``, worst at ``clkbuf_leaf_159_sclk`` and
at the detector's products in the channel, against 3%.

Release 1.3 against release 1.4
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3, ``c647ace``
     - release 1.4
   * - setup at ss, 10.0 ns
     - +1.069 ns
     - +1.320 ns
   * - hold at ff
     - +0.146 ns
     - +0.150 ns
   * - sclk skew and insertion
     - 0.546 and 3.409 ns
     - 0.277 and 3.104 ns
   * - power at 100 MHz
     - 118.66 mW
     - 118.20 mW
   * - global routing overflow
     - 3 edges
     - 22 edges, one track each
   * - mutants (sign-off draw)
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - faults
     - none listed
     - 15 of 15

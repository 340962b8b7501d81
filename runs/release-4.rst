Release 1.3 sign-off
====================

Release 1.3 is commit ``c647ace``: release 1.2's block with sclk at 10.0 ns in release 1.2's footprint (run record
100 MHz speed grade). ``make signoff SIGNOFF_FLAGS=--record`` ran at ``6992226`` and its figures were committed in
``c647ace``. ``make signoff SIGNOFF_FLAGS=--release`` then ran from a clean clone of ``c647ace`` beside the locked
files, with an empty build folder and ``HOME`` set to an empty folder, and gave SIGNOFF PASS with nothing pending.
The final DEF of both runs has SHA-256 ``abb5ac5faea26c4e...``.

Verdict lines
-------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 21 s
   PASS  equiv        6 of 6 items passed, 49 s
   PASS  crossings    11 of 11 items passed, 96 s
   PASS  frozen       3 of 3 items passed, 110 s
   PASS  placement    4 of 4 items passed, 412 s
   PASS  grid         7 of 7 items passed, 480 s
   PASS  antenna      1 of 1 items passed, 563 s
   PASS  macros       7 of 7 items passed, 564 s
   PASS  coverage     3 of 3 items passed, 565 s
   PASS  bench        16 of 16 items passed, 592 s
   PASS  parasitics   3 of 3 items passed, 635 s
   PASS  electrical   19 of 19 items passed, 636 s
   PASS  corners      12 of 12 items passed, 636 s
   PASS  slack        45 of 45 items passed, 636 s
   PASS  routing      6 of 6 items passed, 650 s
   PASS  lvs          10 of 10 items passed, 652 s
   PASS  gatesim      24 of 24 items passed, 670 s
   PASS  power        4 of 4 items passed, 687 s
   PASS  clocks       16 of 16 items passed, 698 s
   PASS  constrained  19 of 19 items passed, 698 s
   PASS  sdc          23 of 23 items passed, 698 s
   PASS  exceptions   3 of 3 items passed, 698 s
   PASS  ir           2 of 2 items passed, 752 s
   PASS  mutants      2 of 2 items passed, 762 s
   PASS  rtl          7 of 7 items passed, 764 s
   PASS  drc          3 of 3 items passed, 1130 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pfs: 31 passed; not applicable: rebuilt, levels, faults

The goals are ``period_sclk_ns`` at most 10.0 (10), ``power_mw`` at most 140.0 (118.66), and the locked limits'
throughput, dump pause and die area. The frozen check keeps outline, pins and pin order against
``tests/cases/release_1_2_footprint.def``, which ``tests/footprint_def.py`` wrote from release 1.2's final DEF; its
cell figures count the whole new layout against a start that holds only the macros.

Own reports
-----------

All ran in the same ``make signoff`` and passed:

::

   product rules: no exception (rules 1, 2 and 3: 0, 0 and 0 exceptions)
   sclk_skew      pass  0.546 ns (limit 0.6), from 2.701 at u_fold.g_lane[3].u_lane.read_data[30]$_DFF_P_/CLK
                        to 3.246 at u_pfb.u_store.g_addressed.g_word[18].word[42]$_DFF_P_/CLK
   sclk_insertion pass  3.409 ns (limit 3.5) at u_pfb.u_store.g_addressed.g_word[18].word[42]$_DFF_P_/CLK,
                        over 7560 flops and 16 macro clock pins
   scan chains: 8504 flops in 8 chains of module pfs, scan_shift: pass
   xcheck: pass (three reset orders, eight random start states each)
   zero-count: pass
   bench-8: pass (twelve runs at 8 channels, 10.0 ns)
   bench-16 at 12.8 ns: pass (twelve runs at 16 channels)
   bad inputs: all caught (22 cases)
   signoff target: all steps pass

Worst paths
-----------

``make paths`` on the release build read the sign-off's extracted parasitics. No endpoint is below zero. The worst
setup paths at ss are the arithmetic that the trial named, each now with about 7.0 ns of cells where the trial had
9.0 ns: the FFT's stage 2 input (+1.069 ns), the detector's products (+1.117 ns) and the filter bank's products
(+1.122 ns). The worst hold at ff is +0.146 ns, into the predictor's active offsets.

78.125 MHz product
------------------

On the same layout, with the parasitics of the release run:

- setup with sclk at 12.8 ns, the func constraints with only the period changed, read by ``flow/worst_paths.tcl``:
  +3.510 ns at ss, on the macro's read path into ``u_fold.g_lane[3].u_lane.read_data[30]``, which keeps its half
  cycle. The crossing bounds stay at 10.0 ns, whose worst path keeps +1.634 ns.
- ``make power POWER_PERIOD_NS=12.8``: 44.26 mW of instance power, 108.26 mW with the 8 mW budget per macro (the
  own report; the sign-off's power check ran at 100 MHz only).

Supply drop fed at the strap ends
---------------------------------

``make edge-ir`` on the release build (the straps fed only at their two ends, ``signoff/pfs-edge.toml`` written again
and unchanged): 0.301% (5.42 mV) on ``VDD`` and 0.288% (5.19 mV) on ``VSS``, worst at ``clkbuf_leaf_89_sclk`` in the
channel, against 3%.

Release 1.2 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, ``77233c8``
     - release 1.3, ``c647ace``
   * - sclk period
     - 12.8 ns
     - 10.0 ns
   * - setup at ss
     - +0.568 ns
     - +1.069 ns
   * - hold at ff and at ss
     - +0.080 and +0.433 ns
     - +0.146 and +0.541 ns
   * - shift mode setup at ss
     - +1.746 ns
     - +1.635 ns
   * - sclk skew and insertion delay (own clock report)
     - 0.345 and 3.126 ns
     - 0.546 and 3.409 ns
   * - ``power_mw`` at the workload's period
     - 120.68 mW at 12.8 ns
     - 118.66 mW at 10.0 ns (108.26 mW by the own report at 12.8 ns)
   * - static IR drop
     - 0.041%
     - 0.034% (0.61 mV)
   * - synthesized cells
     - 28,300
     - 31,194
   * - cell area
     - 459,551 um^2
     - 476,852 um^2
   * - wire length
     -
     - 1,809,330 um
   * - dump pause, throughput
     - 83.6 us, 1.000
     - 83.2 us, 1.000
   * - global routing over capacity
     - 8 edges (release 1.1's route)
     - 3 edges, one track each
   * - mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20, the same survivors
   * - outline, pins, pin order
     - release 1.0's outline, release 1.1's pins
     - the same (frozen check)

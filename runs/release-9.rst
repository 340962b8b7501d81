Release 1.8 run
===============

Release 1.8 is an all-layer revision in release 1.2's footprint: release 1.7's RTL with the faults of review rows N1
to N6 mended, the SRAMs' check derates of row N7 in both modes' constraints, and the layout made anew with release
1.7's floorplan and settings. ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on the working build of
``516df67`` (later commits change documents, the frozen check's reason text and the pending list only). It was not a
release run, and it did not come from a clean clone.

Verdict
-------

The sign-off ran every check but ``faults`` to its end. The machine ran out of memory while the planted faults were
being judged, because CI was started beside the run, and the kernel stopped the sign-off, so that check has no
verdict, the run printed no closing line and ``runs/signoff.csv`` was not written. Every other check passed, and
``sdc`` is open on its two tool rows::

   PASS  equiv        6 of 6 items passed, 1723 s
   PASS  bench        16 of 16 items passed, 1773 s
   PASS  coverage     3 of 3 items passed, 1838 s
   PASS  slack        45 of 45 items passed, 1966 s
   PASS  routing      6 of 6 items passed, 2004 s
   OPEN  sdc          21 of 23 items passed, 2097 s
          fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check: the derate helps, by 10% [open: tool: ...]
          fail derate/shift: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check: the derate helps, by 10% [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 2289 s
   PASS  drc          3 of 3 items passed, 2894 s
   PASS  gatesim      24 of 24 items passed, 3734 s
   PASS  power        4 of 4 items passed, 3784 s
   PASS  ir           2 of 2 items passed, 3882 s
   PASS  goals        5 of 5 items passed, 0 s
   Killed

The sdc rows are the sign-off's reading of ``set_timing_derate -early -cell_check 0.90`` on the SRAMs as a derate
that helps. The view's hold values are negative, and the sign-off's own timer makes each hold check 5.6 ps harder
with that factor. ``make sram-margin`` stands in, and it passed in the same run with +10.3 ps on setup and +5.6 ps on
hold at every macro in both modes.

``signoff run signoff/pfs.toml --only size,placement,slack,power,sdc,exceptions,constrained,corners,parasitics,electrical,clocks
--record`` then renewed the figures of those checks in ``runs/signoff.csv`` from the same build, and gave SIGNOFF
PARTIAL with ``sdc`` open on the same rows. The bench's figures stand as they were, and the whole run's bench gave
the same 44,957 cycles and 83.2 us. The wire length, which the routing check gives, was not renewed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.8
     - release 1.7
   * - setup, func, ss_100C_1v60, sclk at 10.0 ns
     - +0.973 ns
     - +1.071 ns
   * - hold, func, ff_n40C_1v95 and ss_100C_1v60
     - +0.134 ns and +0.503 ns
     - +0.135 ns and +0.542 ns
   * - shift mode, setup at ss and hold at ff
     - +1.340 ns and +0.134 ns
     - +1.546 ns and +0.135 ns
   * - power at the workload, tt_025C_1v80
     - 123.36 mW (goal 140.0 mW), of which the clock network 16.57 mW
     - 124.24 mW
   * - sclk skew and insertion delay, ss (own clock report)
     - 0.440 ns and 3.478 ns (limits 0.6 and 3.5 ns)
     - 0.453 ns and 3.257 ns
   * - hclk skew and insertion delay
     - 0.313 ns and 2.455 ns
     - 0.302 ns and 2.605 ns
   * - synthesized cells, scan flip-flops, spare cells
     - 31,097, 8,524 in eight chains, 810 in 54 groups
     - 30,938, 8,520, 675 in 45 groups
   * - mutants
     - 28 of 30 and 18 of 20
     - 28 of 30 and 19 of 20

The mutant draw has four survivors: the three of release 1.7 (the detector's tag, the status request's missing reset
and an FFT position bit) and the saturation of the fold's zero-pair count, ``'&zero_count' stuck at 0``, which
release 1.3 already met and which ``make zero-count`` catches with a preset count (``runs/mutants.rst``).

Own reports
-----------

After the sign-off stopped, ``make signoff`` went on with the own reports::

   product rules: no exception
   clock report: all pass
   scan chains: 8524 flops in 8 chains of module pfs
   scan-capture: pass
   xcheck: pass
   zero-count: pass
   fold-bounds: pass
   bench-8: pass
   bench-16 at 12.8 ns: pass
   sync-random: pass, 80 runs with 21 listed misses
   reach    pass  0 of 31054 logic cells farther than 230.0 um from a group, worst 214.8 um
   density: pass
   clear order ss_100C_1v60: srst_n  u_sclear_sync.stage1  latest  3.141 ns, u_profile_fifo.u_write_sync.stage1[*]  earliest  2.957 ns, lead -0.184 ns FAIL
   clear order ff_n40C_1v95: srst_n  u_sclear_sync.stage1  latest  1.067 ns, u_profile_fifo.u_write_sync.stage1[*]  earliest  1.014 ns, lead -0.053 ns FAIL
   clear-order: FAIL
   sram-margin: pass
   proofs: pass
   bad inputs: all caught
   final cases: all caught
   signoff target: failed: signoff clear-order

The clear order fails on this layout. The clear of ``srst_n`` reaches ``u_sclear_sync`` 0.184 ns after the earliest
write-pointer bit reaches its synchronizer at ss, and 0.053 ns after it at ff, where release 1.7's layout had it
ahead by 0.52 to 0.60 ns. The three ``hrst_n`` orders pass with leads of 0.19 to 0.23 ns at ss and 0.06 to 0.08 ns at
ff. This is review row L3: the constraints bound each path to 10 ns alone and so allow either order, and the model of
``make sync-random`` showed no fault at the ports below a lag of 7.0 ns. Release 1.8 keeps the constraints of
release 1.7 there, so the order rests on the layout alone, and this layout does not keep it.

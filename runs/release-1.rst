Release sign-off
================

Release 1.0 follows the closure of the first sign-off's findings (review rows F1 to F5) and of the findings since:
the memory pins' antenna areas (``runs/antenna-memory.rst``), the bench at 8 channels and the first start after an
arm (``runs/bench-8.rst``), which changed the RTL. ``make signoff SIGNOFF_FLAGS=--record`` was run at commit
``c04b626``. It rebuilt every stage whose inputs had changed, took about 25 minutes and wrote ``runs/signoff.csv``, which
commit ``4075414`` holds. The sign-off command refuses ``--record`` together with ``--release``, so the release run
followed as ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``4075414``, with an empty build
folder, whose design files are those of ``c04b626``. The two runs built the same final layout (DEF SHA-256
``eaf2741bdadebb6f...``).

An earlier release run, at ``d82a9f8``, also gave SIGNOFF PASS. It is the previous whole run in the table below.
The RTL has changed since, so that run does not sign off this design.

Run at ``c04b626``, with ``--record``:

::

   PASS  crossings    11 of 11 items passed, 123 s
   PASS  bench        16 of 16 items passed, 152 s
   PASS  slack        45 of 45 items passed, 343 s
   PASS  gatesim      24 of 24 items passed, 347 s
   PASS  mutants      2 of 2 items passed, 480 s
   PASS  lvs          10 of 10 items passed, 798 s
   PASS  drc          3 of 3 items passed, 1381 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own reports in the same ``make signoff``:

::

   rule 1, clock nets above the leaf buffers on met3 and met4 at double spacing          0 exceptions
   rule 2, one free site beside each cell with five or more signal pins                  0 exceptions
   rule 3, no met4 shape of the block in a reserved band                                 0 exceptions
   sclk_skew      pass  0.282 ns (limit 0.6), from 2.335 at u_fold.g_lane[0].u_lane.sum3[18]$_DFF_P_/CLK to 2.617 at u_subint.seq_count[3]$_DFF_PP0_/CLK
   sclk_insertion pass  2.748 ns (limit 3.5) at u_subint.seq_count[3]$_DFF_PP0_/CLK, over 7534 flops and 16 macro clock pins
   utilization    pass  45.1% of 6135009 um2 (limit 50%)
   scan_shift: pass in 0 s
   xcheck: pass
   zero-count: pass
   bench-8: pass

Release run at ``4075414``, with ``--release``:

::

   PASS  bench        16 of 16 items passed, 122 s
   PASS  slack        45 of 45 items passed, 238 s
   PASS  mutants      2 of 2 items passed, 412 s
   PASS  lvs          10 of 10 items passed, 642 s
   PASS  drc          3 of 3 items passed, 1142 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pfs: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff target: all steps pass

It took 23 minutes from an empty build folder. The report marks it as a release, its figures equal those recorded
at ``c04b626``, and the project's own reports gave the same lines as above (product rules 0, 0 and 0, sclk skew
0.282 ns, insertion 2.748 ns, scan flush, unknown-output check, zero-pair test and bench at 8 channels passing).

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - previous whole run, release run at ``d82a9f8``
     - ``c04b626`` and release ``4075414``
   * - verdict
     - SIGNOFF PASS, 30 checks with the record
     - SIGNOFF PASS, 30 checks with the record
   * - bench runs, mutants caught (all, control)
     - 11, 28 of 30, 18 of 20
     - 12, 29 of 30, 18 of 20
   * - synthesized cells (sign-off's count)
     - 26,285
     - 26,015
   * - setup slack, func, ss
     - +0.698 ns
     - +0.728 ns
   * - hold slack, func, ff
     - +0.082 ns
     - +0.109 ns
   * - setup slack, shift, ss
     - +2.087 ns
     - +2.050 ns
   * - endpoints timed
     - 45,335
     - 45,342
   * - timing exceptions, case analysis included
     - 15
     - 15
   * - sclk latency and skew (sign-off, registers)
     - 3.11, 0.37 ns
     - 2.64, 0.23 ns
   * - sclk skew and insertion, macros included (own report)
     - 0.472, 3.226 ns
     - 0.282, 2.748 ns
   * - router markers
     - 21, all of the false notch class
     - 21, all of the false notch class
   * - global-route overflow
     - 4 edges, one track each
     - 22 edges, one track each (``runs/route-3.rst``)
   * - static drop, fed along the straps
     - 0.049% (``VDD``), 0.041% (``VSS``)
     - 0.049% (``VDD``), 0.041% (``VSS``)
   * - static drop, fed at the strap ends
     - 0.349%, 0.341%
     - 0.348%, 0.340%
   * - placed cells, cell area
     - 36,410, 430,846 um^2
     - 36,213, 430,950 um^2
   * - power at tt, workload
     - 145.0 mW
     - 145.8 mW

The new netlist gave a new placement and tree. The sclk tree came out 0.48 ns shorter, with its latest leaf in the
sub-integration control, and skew with the macros' clock pins fell to 0.28 ns, which restores the insertion margin
that the previous run had lost. The edge-fed drop was run again on this layout with ``make edge-ir`` (``--only ir``
on ``signoff/pfs-edge.toml``, which the final database wrote unchanged). Global routing ends over the adjusted
capacity on 22 edges by one track each, and detailed routing ends with the false markers alone. Paths through the
SRAMs rest on their typical-only view, and their power on the 8 mW added for each, so those figures are estimates.
Metal density fill was not inserted, and the DRC deck did not check density.

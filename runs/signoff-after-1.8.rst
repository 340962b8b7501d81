Sign-off of release 1.8 with the faults judged
==============================================

Release 1.8's record run (``runs/release-9.rst``) ran every check but ``faults`` to its end: the machine ran out of
memory while the planted faults were judged, and ``record`` had no verdict. After the bench's tests were put in forks
of their own (``2d5bceb``, ``runs/ci-1.rst``), ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` was run from a clean
clone of ``2d1162f``, beside the project's own folder so that the lock was compared, with an empty build folder,
``HOME`` set to an empty folder and nothing else running. It is not a release run (no ``--release``), so the
release-only fault of the gate pins was not planted. Nothing in ``rtl/``, ``model/``, ``constraints/``, ``flow/``,
``eco/`` or ``signoff/`` differs from ``516df67``; ``tb/`` differs by the forks alone.

The flow rebuilt the same layout as the record run of ``516df67`` (final DEF SHA-256 ``aff0bb3b243ebffb...`` in
both). The run took 59 minutes (3,534 s) and ended with ``signoff target: failed: clear-order`` and exit status 2.
Excerpts::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 131 s
   PASS  mutants      2 of 2 items passed, 559 s
   OPEN  sdc          21 of 23 items passed, 405 s
   PASS  drc          3 of 3 items passed, 1492 s
   PASS  faults       23 of 23 items passed, 520 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pfs (not signed off): 30 passed; open: sdc; not applicable: rebuilt, levels, record
   sclk_skew      pass  0.440 ns (limit 0.6)
   sclk_insertion pass  3.478 ns (limit 3.5) at u_pfb.u_store.g_addressed.g_word[11].word[2]$_DFF_P_/CLK, over 7577 flops and 16 macro clock pins
   sync-random: pass, 80 runs with 21 listed misses
   clear order ss_100C_1v60: FAIL, 1 clears not ahead
   clear order ff_n40C_1v95: FAIL, 1 clears not ahead
   sram-margin: pass
   proofs: pass
   bad inputs: all caught
   final cases: all caught

- ``sdc`` is open on the tool rows ``pfs:sdc:derate/func`` and ``pfs:sdc:derate/shift`` of ``signoff/pending``
  alone (the SRAMs' early check derate of 0.90). The sign-off command is the same version, 1.6d, and reads the derate as
  before.
- ``faults``: all 23 planted faults were caught, in 520 s. In the earlier record run this check was stopped by the
  kernel.
- ``record`` wrote ``runs/signoff.csv`` anew. Its figures equal the partial record run's (setup +0.973 ns, hold
  +0.134 ns, 123.36 mW, 31,097 synthesized cells, 44,957 bench cycles) apart from the wire length, 1,856,470 um,
  which the partial run did not renew.
- ``make clear-order`` fails as in the record run, with the same leads: the clear of ``srst_n`` reaches
  ``u_sclear_sync`` 0.184 ns after the FIFO write pointer's earliest bit at ss and 0.053 ns after it at ff (review
  row L3). The ``hrst_n`` clears lead by 0.192 to 0.231 ns at ss and 0.060 to 0.080 ns at ff.
- Every other own report of ``make signoff`` passed: product rules, clock report, scan flush, capture test, unknown
  outputs, zero-pair saturation, fold bounds, the bench at 8 channels and at 12.8 ns, late-resolving synchronizers,
  spare reach (54 groups, worst 214.8 um), density, SRAM check margins and the survivors' proofs. The spoiled
  cases of ``make bad-inputs`` and ``make final-cases`` were all caught.

The whole run took 59 minutes. Release 1.7's run of the same kind took 113 minutes beside a CI run, with 2,662 s in
``faults`` against 520 s here (``runs/signoff-after-1.7.rst``).

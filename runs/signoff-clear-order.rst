Sign-off of release 1.8 with the clear order held by the constraints
====================================================================

``bc0c91a`` adds the clear-order data checks to the func mode's constraints and lays release 1.8 out anew in the same
footprint (``runs/clear-order-1.rst``). ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` was run twice, from clean
clones of ``bc0c91a`` and of ``58e6446``, each beside the project's own folder so that the lock was compared, with an
empty build folder, ``HOME`` set to an empty folder and nothing else running. Neither is a release run (no
``--release``), so the release-only fault of the gate pins was not planted.

The run of ``bc0c91a`` took 108 minutes and ended with ``signoff target: failed: final-cases``. The sign-off itself
ended SIGNOFF OPEN on the sdc tool rows, and every other own report passed, but ``make final-cases`` listed one case
as missed::

   metal_diode_untouched      MISSED  the edit failed elsewhere, see build/pfs/final_cases/metal_diode_untouched/metal.log

The case's edit file named ``net1422``, a net of release 1.8's first netlist, which the new synthesis no longer has,
so the metal-only ECO stopped with ``no net net1422`` before the refusal that the case is for. ``58e6446`` names
``smp_valid`` there, a port net that every layout has and that no edit routes. Run alone on the new layout, the case
then stopped with ``metal: smp_valid is not routed by the edit, and a diode on it would reroute a held net``. Nothing
else changed between the two commits, so the run of ``58e6446`` is the record.

In the run of ``58e6446`` the flow built the same layout as in the first (final DEF SHA-256 ``cc892112da814145...``).
The run took 56 minutes (3,341 s) and ended with ``signoff target: all steps pass``. Excerpts::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  bench        16 of 16 items passed, 166 s
   PASS  slack        45 of 45 items passed, 232 s
   PASS  exceptions   3 of 3 items passed, 298 s
   OPEN  sdc          21 of 23 items passed, 300 s
   PASS  constrained  19 of 19 items passed, 301 s
   PASS  mutants      2 of 2 items passed, 489 s
   PASS  drc          3 of 3 items passed, 1353 s
   PASS  faults       23 of 23 items passed, 463 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pfs (not signed off): 30 passed; open: sdc; not applicable: rebuilt, levels, record
   sclk_skew      pass  0.437 ns (limit 0.6)
   sclk_insertion pass  3.127 ns (limit 3.5) at u_pfb.u_store.g_addressed.g_word[7].word[37]$_DFF_P_/CLK, over 7577 flops and 16 macro clock pins
   groups   pass  48 groups, 720 spare cells (15 in a group), 0 used, 0 faults
   sync-random: pass, 80 runs with 21 listed misses
   clear order ss_100C_1v60: pass
   clear order ff_n40C_1v95: pass
   sram-margin: pass
   proofs: pass
   bad inputs: all caught
   final cases: all caught

- ``sdc`` is open on the tool rows ``pfs:sdc:derate/func`` and ``pfs:sdc:derate/shift`` of ``signoff/pending``
  alone (the SRAMs' early check derate of 0.90). The sign-off command is version 1.6d and reads the derate as before.
  No other row is pending.
- ``slack`` times the new data checks among the setup checks. The block's worst setup slack, +0.267 ns, is the data
  check into ``u_hclear_sync`` at ff. The worst register path at ss has +0.592 ns.
- ``record`` wrote ``runs/signoff.csv`` anew. Against the record of release 1.8's first layout: setup +0.267 ns
  (+0.973), hold +0.134 ns (+0.134), 125.04 mW (123.36), 30,913 synthesized cells (31,097), wire length 1,913,696 um
  (1,856,470), 23 exceptions (19), 46,760 timed endpoints (46,574). The bench figures are unchanged (44,957 cycles).
- Every own report of ``make signoff`` passed: product rules, clock report, scan flush, capture test, unknown
  outputs, zero-pair saturation, fold bounds, the bench at 8 channels and at 12.8 ns, late-resolving synchronizers,
  spare reach, density, clear order, SRAM check margins and the survivors' proofs. The spoiled cases of ``make
  bad-inputs`` and ``make final-cases`` were all caught.

Not run: ``--release``, the 78.125 MHz power, ``make edge-ir`` and ``make parity-phase``, which lie outside ``make
signoff``.

Bench at 8 channels
===================

The bench now takes its channel count from the define ``PFS_TB_CHANNELS``, 16 when it is not set. The sign-off
allows a bench no override of the design's parameters, so ``make bench-8`` builds a copy of the RTL whose top has
8 as the default of ``CHANNELS``, and runs every run that ``design.json`` lists at 8 channels (eleven at first, twelve
with ``early_arm`` below), golden included, with golden files that ``model/gen_golden.py`` writes at 8 channels into ``tests/cases/golden_c8``. The
figures below come from ``make bench-8 THREADS=4`` on the working tree over commit ``7e1c7fc``, before the RTL fix.

The first runs at 8 channels failed on three assumptions of 16 channels in the bench, which now follow the
specification at either count:

- The sub-integration after ``hrst_n`` had to start within 32 spectra of the release. The clear of 512 sclk cycles
  alone takes 32 spectra at 8 channels, and the runs saw 35. The bound is now 1,024 sclk cycles counted in spectra,
  32 at 16 channels and 64 at 8.
- The commit run expected a status answer with the phase model still waiting. Its request met a dump and was
  answered after the trailer, at spectrum 2,588, when the model had loaded at 2,242 (Vanilla-PFS interface,
  Ordering). A clear waiting bit is now accepted from two spectra before the load count on.
- The arm count run read the one-second polynomial from the 16-channel golden files, and the edge run expected bin 63
  as the last bin. Both now follow the channel count.

Each run's ``DET_SHIFT`` keeps the headroom that it has at 16 channels. It is two lower at 8 channels, where the FFT
parts are half as large, and two higher again when the run sets bit 3 of ``FFT_SHIFT``, which 8 channels lack.

.. list-table::
   :header-rows: 1

   * - run at 8 channels
     - bench with the define alone
     - bench as changed
   * - workload, gaps, alternation, srst, backpressure, status, phase_edge
     - pass
     - pass, 0 to 2 s each
   * - commit
     - FAIL, status waiting 0, expected 1
     - pass, 2 s
   * - arm_count
     - FAIL, no ``golden_c8/predictor.txt``
     - pass, 0 s
   * - hrst
     - FAIL, three profiles start 35 spectra after the release
     - pass, 2 s
   * - golden
     - not run, no golden files
     - FAIL, 1 s

The whole target takes 11 s. At 16 channels every run gives the same log as before the change, apart from the line
numbers in two warnings of the elaboration. The zero-pair saturation run (``make zero-count``) passes as before. The
bench was also built and run by hand in the sign-off's simulator at both counts, with the same verdicts.

Golden run
----------

The reference transcription agrees with the model's Stokes values, bins and one-second phases at 8 channels (0
differences), and the device's profile agrees word for word with the bench's own reference. The miss is the first
spectrum:

::

   95433.3 ns [golden] profile 0: first 11 folded 16 skipped 0 fft_shift 1 det_shift 0 alternation 1 zero pairs 3
   ERROR at 95433.3 ns [golden]: first profile after arming starts at 11, not at the load count 10
   golden: FAIL, errors reported with exit 0, after 1 s (log build/sim8/bench_c8/golden.log)
   bench-8: FAIL, missed: golden

The golden stimulus releases ``srst_n`` after sclk cycle 194 of the run and gives its PPS at cycle 561, and the arm
commit has load count 10. The sub-integration control decides where block 8, two ahead of the load count, enters the
FFT. The run's sclk cycles were these:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 574
     - spectrum 0 enters the FFT (``u_subint.f_start``)
   * - 702
     - spectrum 8 enters, ``u_subint.decision_due`` and ``first_due`` high, ``fold_ready`` low, state goes from
       ``SEQ_FIRST`` to ``SEQ_WAIT``
   * - 710
     - ``fold_ready`` rises, the clear after reset has ended
   * - 718
     - spectrum 9 enters, ``decide`` high, state ``SEQ_GUARD``
   * - 734
     - spectrum 10 enters, 24 cycles after the clear has ended, and is not marked
   * - 750
     - spectrum 11 enters with ``start_tag``, and the header's first count is 11

Vanilla-PFS interface, section Commit, has the first sub-integration after an arm start at the load count, and
section Outbound packets bars only a start before the clear has ended. Here the clear ended before spectrum 10
entered the FFT. ``pfs_subint`` needed ``fold_ready`` already at the decision, two blocks ahead, so the load count
slipped by one block whenever the clear ended in those two blocks (64 cycles at 16 channels, 32 at 8). A copy of the
bench with load count 5 at 16 channels, run by hand, slipped the same way (decision at cycle 711, clear ended at 735,
first count 6). The committed golden run at 16 channels decides at cycle 871, well after the clear.

Fix
---

The failing run is the reason for an RTL change after the freeze. ``pfs_fold`` gives a second flag,
``fold_ready_soon``, which is also high in the last 2C cycles of the clear, and the first start after an arm is
decided on it. A block marked at that point enters the FFT at least one block (2C cycles) later, and the clear has
ended by then. The start after a dump still waits for ``fold_ready``. A new assertion in ``pfs_fold``,
``start_after_clear``, fails if a block marked as first reaches the fold while it is not idle. The interface and the
specification now say when the first start still moves: only when the PPS that starts the count comes within 512
cycles of the reset's release and the clear has more than a block to run at the decision.

After the fix all eleven runs pass at 8 channels. ``tests/cases/rtl_first_start_late.sed`` puts the old condition
back, and ``make bench-8`` then misses the golden run alone, with the error above. At 16 channels the sign-off's
design, bench, mutants and coverage checks were run on the fixed RTL with ``--only`` and passed (15 of 15 bench
items, 29 of 30 mutants caught over all modules and 18 of 20 in control logic). None of the drawn mutants changed the
new flag, and no run at 16 channels arms so close to a reset.

Early arm at 16 channels
------------------------

The bench has a twelfth run, ``early_arm``, which the sign-off runs at 16 channels and ``make bench-8`` at 8. It
pulses ``srst_n``, arms at once and gives the PPS 274 sclk cycles after the release (266 at 8 channels), three
times. The load counts put the decision in the last block of the clear, where the profile must start at the load
count, one block earlier, and several blocks earlier, where it must start two blocks after the first block that
enters once the clear has ended. The expected first spectrum is worked out from the release cycle, and every word
of the profile is checked against the bench's reference fold.

.. list-table::
   :header-rows: 1

   * - decision
     - load count, 16 / 8 channels
     - first spectrum expected, 16 / 8 channels
   * - in the last block of the clear
     - 8 / 16
     - 8 / 16
   * - one block earlier
     - 7 / 15
     - 9 / 17
   * - several blocks earlier
     - 3 / 3
     - 9 / 17

On the fixed RTL the run passes at both counts, and the sign-off's ``--only design,bench,mutants,coverage`` passed
with 16 of 16 bench items, 29 of 30 and 18 of 20 mutants, and lines 952 of 952 and branches 456 of 462. With
``rtl_first_start_late.sed`` it fails in the first case at 16 channels ("starts at 9, not at the load count 8"),
where golden still passes, and at 8 channels ``make bench-8`` misses golden and ``early_arm``. The design check
allows at most 12 runs, so the bench is now at that limit. The run uses one sample stream without gaps, and does
not arm with a load count below 3 or reset the host domain after an early arm.

Spoiled case
------------

``tests/cases/rtl_twiddle_c8_conjugated.sed`` conjugates the twiddle of position 5 in the 8-channel table of
``pfs_fft_twiddle``. With it every run of ``make bench-8`` fails on its accumulator words, for example:

::

   ERROR at 96493.3 ns [workload]: profile 0 word 2935 (bin 91 slot 4 I): expected 00004129 got 00005d09
   bench-8: FAIL, missed: workload golden gaps alternation commit arm_count srst hrst backpressure status phase_edge

``make zero-count`` with the same case passes, because the 16-channel table is untouched. ``make bad-inputs`` runs
both cases.

Not checked
-----------

The runs use one seed each. The test list of ``make bench-8`` is read from ``design.json``. With the request answered after a dump, the commit run at 8 channels no longer sees the
waiting bit set, which the arm count run still checks while the block is armed. The sign-off's bench, mutants and
coverage stay at 16 channels.

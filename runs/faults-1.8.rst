Release 1.7's faults in the bench
=================================

Release 1.7's RTL has six faults that no bench run showed. An arm with load count 0 never starts when spectrum 0
enters the FFT in the last block of a clear, and ``hrst_n`` as spectrum 0 enters the FFT loses the first
sub-integration, so both hang the block until a reset. An arm's phase model for spectrum 0 is taken as loaded at
once, so a second model for spectrum 0 is accepted and then waits for ever. The spectrum counter keeps its old
count for about three blocks after the PPS. Status requests that wait at a trailer are overtaken by the next
profile. And two assertions fire on legal input: ``start_after_clear`` after two close ``hrst_n`` pulses, and
``tap_delayed`` while the scan chains shift.

Four bench tests now show them, each from the rule, the input and the expected outcome at the ports of ``pfs``. The
sign-off takes at most twelve runs and the bench has twelve, so each test runs after an existing test of the same
run with ``+then=``, and none of the runs of ``make sync-random`` changed. The figures below are from the RTL of
commit ``0b160aa``, which is release 1.7's, with the bench of commit ``0843277``.

The tests
---------

.. list-table::
   :header-rows: 1

   * - test, run
     - what it holds the block to
   * - ``clear_start``, after ``early_arm``
     - An arm with load count 0 whose spectrum 0 is the last block that starts in the clear after ``srst_n``, with
       the clear ending 2C - 1, 1.5C - 1 and C + 1 cycles after its first pair, and after ``hrst_n``, ending about C,
       1.5C and 2C - 2 cycles after it. The PPS falls 2C to 3C cycles before the clear ends. The first profile must
       start at spectrum 0 (Vanilla-PFS interface, sections Commit and Outbound packets). Then ``hrst_n``, low for
       two hclk cycles, falls 7 sclk cycles before to 2 after the first pair of spectrum 0, with load counts 3 to 7:
       a profile must come, starting two blocks after the first block that starts once the clear has ended, to
       within a block. Last, with the block running at ``SUBINT_LEN`` 2, a second ``hrst_n`` falls in steps of C/4
       cycles (two at 8 channels) across the marking of the first block after the first one's clear, and the
       profile after the last pair must be right.
   * - ``arm_zero``, after ``golden``
     - Before the PPS the status shows the arm's model for spectrum 0 waiting and none valid, and phase commits for
       counts 0 and 5 are refused with reason 2. After the PPS a commit 300 spectra ahead is accepted, waits, loads
       and folds the rest of a sub-integration of 400 spectra. Then, 30 us of samples after ``srst_n``, an arm for
       spectrum 0 and a phase commit for spectrum 12 whose last word is taken about 120 and about 230 ns after the
       PPS: the commit is accepted, the status after it gives a counter within four spectra of 0, and the profile
       folds spectra 12 on with the new model.
   * - ``trailer_status``, after ``gaps``
     - ``SUBINT_LEN`` 1 and ``host_out_ready`` high in every other hclk cycle. Fifteen status requests taken while a
       profile leaves must all be answered right after its trailer, before the next profile. Two requests taken
       while that next profile leaves must wait for its trailer. No request is lost.
   * - ``scan_test``, after ``alternation``
     - While samples are in the pipeline, the tester's order of the specification (section Clocks and resets) with
       the bench's own clocks at 20 MHz: ``test_mode`` with both resets high, ``scan_en`` high, three loads of eight
       shift edges on both clocks with a capture edge on sclk alone and one on hclk alone between them, then both
       resets asserted, ``test_mode`` low and the resets released with the clocks running. No assertion may fire,
       and a re-arm must give a correct profile.

The bench's own model changed in four places. Its spectrum counter reads 0 from the PPS until spectrum 0 is
complete, so an arm's model for count 0 stops waiting at the PPS. A profile after several host resets may skip
one number for each of them. An ``srst_n`` that cuts a case's first profile leaves it to be judged as the first after
its arm. The clocks can be stopped and driven by a test, and resume in their own phase. The closing line of a run
names both of its tests.

On release 1.7's RTL
--------------------

The bench ran in the simulator of ``tools/`` at 8 channels (``make bench-8 SIM_DIR=build/sim THREADS=4``) and at 16
channels with sclk at 10.0 and 12.8 ns (``make bench-slow SIM_DIR=build/sim THREADS=4``, once with
``SLOW_PERIOD_NS=10.0``), and in the sign-off's simulator at 16 channels and 10.0 ns. Every other run passes as
before, and so does the first test of each extended run. The four extended runs fail in every configuration. The
messages below are those at 16 channels and 10.0 ns.

.. list-table::
   :header-rows: 1

   * - run
     - fault
     - what failed
   * - ``early_arm_then_clear_start``
     - arm with load count 0 at the end of a clear
     - all six cases hang at every configuration: "[load count 0 in the clear after srst_n, 31 cycles to its end
       from spectrum 0]: no profile packet reached word 263 in 60 us", and the same after ``hrst_n``
   * - ``early_arm_then_clear_start``
     - ``hrst_n`` as spectrum 0 enters the FFT
     - "[hrst_n -4 cycles from the first pair of spectrum 0, load count 6]: no profile packet reached word 263 in
       60 us", and the same from -3 to +1; -7 to -5 and +2 start correctly (at 12.8 ns -3 to +1 hang)
   * - ``early_arm_then_clear_start``
     - ``start_after_clear`` on two ``hrst_n``
     - "pfs_fold.sv:486: concurrent assertion failed" (``u_fold.start_after_clear``) 7 times in the sweep, every
       profile right; the sign-off's simulator stops at the first
   * - ``golden_then_arm_zero``
     - phase model for spectrum 0
     - "[armed for spectrum 0]: status phase model waiting 0, expected 1" and "valid 1, expected 0"; the commit for
       count 0 is accepted ("status rejected commits 1, expected 2"), the model 300 spectra ahead is refused and
       the status still shows a model waiting after its count ("status phase model waiting 1, expected 0"); 764 of
       4,096 profile words differ
   * - ``golden_then_arm_zero``
     - counter after the PPS
     - "[commit for spectrum 12 about 130 ns after the pps]: status spectrum counter 99 outside -4 to 2", "status
       reason 1, expected 0"; 148 profile words differ; the same at 240 ns (196 and 197 at 8 channels, 77 at
       12.8 ns)
   * - ``gaps_then_trailer_status``
     - status requests at a trailer
     - 10 answers follow the trailer, then the next profile, then 5 more: "[fifteen requests at a trailer]: status
       answered after 2 profile packets, not right after the one leaving" (12 and 3 at 12.8 ns; at 8 channels 6
       come first and three are never answered)
   * - ``alternation_then_scan_test``
     - assertions in the scan test
     - "pfs_delay_store.sv:111: concurrent assertion failed" (``tap_delayed``) in the filter bank's store and FFT
       stages 0 to 3 (0 to 2 at 8 channels), 132 times while the chains shift; the profile after the test is right

The bench's own set-up checks (the clear's end against the block's first pair, the PPS cycle, the time of the
commit's last word after the PPS) held in every case. With a small change for each cause, made in a copy of the RTL
outside the tree, every run passed at all three configurations in the simulator of ``tools/`` and in the sign-off's
bench. That copy only shows that the tests can be met, and it is not the mend.

The sign-off's bench (``signoff run signoff/pfs.toml --only design,bench``) gives the same verdicts: the eight
unchanged runs pass, ``golden_then_arm_zero`` and ``gaps_then_trailer_status`` end in ``BENCH FAIL`` with the lines
above, and the two runs with an assertion stop at its first failure::

   [1182985000] %Error: pfs_fold.sv:486: Assertion failed in pfs_tb.dut.u_fold.start_after_clear: 'assert' failed.
   [277213000] %Error: pfs_delay_store.sv:111: Assertion failed in pfs_tb.dut.u_fft.g_stage[0].u_line.g_check[0].tap_delayed: 'assert' failed.

In that simulator ``golden``, ``gaps``, ``alternation`` and ``early_arm`` run alone also pass with the new bench.

Run time
--------

Each run's binary from the sign-off's bench was run three times, one run at a time but with other jobs on the
machine, at 16 channels and 10.0 ns. The table gives the median wall time that the simulator reports. The runs that stop at an assertion on release 1.7's RTL
are timed on the copy with a change for each cause, where every run passes.

.. list-table::
   :header-rows: 1

   * - run
     - before, release 1.7's bench
     - after, release 1.7's RTL
     - after, the copy with a change for each cause
   * - ``workload``
     - 0.56 s
     - 0.69 s
     - 0.54 s
   * - ``golden``, then ``arm_zero``
     - 0.35 s
     - 0.99 s
     - 0.83 s
   * - ``gaps``, then ``trailer_status``
     - 0.39 s
     - 0.92 s
     - 0.70 s
   * - ``alternation``, then ``scan_test``
     - 0.32 s
     - stops at the assertion
     - 0.52 s
   * - ``commit``
     - 0.98 s
     - 1.13 s
     - 1.20 s
   * - ``arm_count``, then ``lost_request``
     - 0.88 s
     - 0.87 s
     - 0.74 s
   * - ``srst``
     - 0.86 s
     - 0.77 s
     - 0.87 s
   * - ``hrst``
     - 1.57 s
     - 1.32 s
     - 1.41 s
   * - ``reset_requests``
     - 1.32 s
     - 1.38 s
     - 1.36 s
   * - ``status``, then ``clamp``
     - 2.68 s
     - 2.84 s
     - 2.26 s
   * - ``backpressure``, then ``phase_edge``
     - 1.40 s
     - 1.74 s
     - 1.42 s
   * - ``early_arm``, then ``clear_start``
     - 0.41 s
     - stops at the assertion
     - 1.10 s
   * - all runs
     - 11.7 s
     -
     - 12.9 s

The four new tests add about 1.7 s, and the unchanged runs vary by up to 0.4 s from one measurement to the next.
The sign-off's own figure ``rtl_simulation_s`` was 14.7 s before and 14.2 s on the copy. The new tests simulate 0.11 to 0.46 ms each. In the simulator of ``tools/`` every run takes 1 to 4 s
with its build.

After the mend
--------------

The mend is in ``rtl/`` from commit ``274623a`` on (review rows N1 to N6), with the checks' test-mode rule of
``3ad8b81``. ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on the working build of ``516df67`` ran every run of
the bench in the sign-off's simulator at 16 channels with sclk at 10.0 ns, and the own reports in the simulator of
``tools/`` at 8 channels and at 16 channels with sclk at 12.8 ns. Every run passed in each::

   PASS  bench        16 of 16 items passed, 1773 s
   bench-8: pass
   bench-16 at 12.8 ns: pass
   sync-random: pass, 80 runs with 21 listed misses

The run ``hrst_p12.8_wany_s3`` of ``make sync-random``, a listed miss of release 1.7 for the ``start_after_clear``
assertion (review row L2), now passes and is off the list. No assertion fired in any run. Every planted fault of the
sign-off still applies to the new RTL and bench, and the seven whose lines moved were each caught by their named run
at 8 channels in a trial outside the sign-off. The sign-off's own faults check did not finish in that run (run record
Release 1.8 run), so it has not judged them.

Left open
---------

- ``address_in_range`` cannot fire in the RTL, which has no chains: with ``scan_en`` high the store's counter still
  wraps at its last word. Only ``tap_delayed`` shows the scan fault. No other assertion fired in the test's
  sequence, which covers three loads and two captures.
- The clear's end after ``hrst_n`` is taken as 518 sclk cycles after the host domain leaves reset: the
  synchronizer, the abort and the 512 cycles of the clear. The cases tolerate a few cycles either way. A mend that
  moves the end by more must be checked against them.
- ``hrst_n`` at 7 to 5 cycles before the first pair of spectrum 0, and 2 after, does not hang release 1.7. The
  cases stay, because the mended block must pass them too.
- No test holds the mend of the status requests to a bound, as a stream of requests that keeps a profile back
  for ever. The status valid bit between the PPS and spectrum 0 is not checked.
- The new tests ran on the RTL only, not on a netlist.
- ``make bad-inputs`` and the sign-off's planted faults name the four runs by their new names. They cannot pass
  before the mend, since the runs fail with no fault planted. On the copy with a change for each cause, the case
  ``rtl_fold_seen_low_cleared`` also failed ``status_then_clamp`` and ``early_arm_then_clear_start``, so its list
  of misses depends on the mend.

CI time with the sign-off's mutants and coverage
================================================

The requirements give CI an aim of 20 minutes, with the sign-off's ``lock``, ``design`` and ``bench`` groups, with
``mutants`` from the first landing whose bench passes and ``coverage`` from RTL freeze on. At ``100d750`` CI ran all
five groups and took 34.7 minutes (exit status 0), of which the five groups took 2,069 s beside the other steps.

Cause
-----

The sign-off builds the bench into C++ and compiles it at ``-O1`` on four jobs. Its build folder of that run showed
one source file of 19.4 MB, 246,000 lines, that held a single function: the bench's main process, into which every
test and every task that the tests call had been inlined. That one file took 28 minutes 35 s to compile, and the
other 22 files about 20 s together. The bench, mutants and coverage groups each compile the bench, so each waited on
that file.

Change
------

``2d5bceb`` runs each test in ``run_test`` inside a fork with one branch and ``join``. Each branch is a process of
its own, so each test becomes a function of its own. No test, check or plusarg changed.

Built with the sign-off's command line from its ``.cmd`` files into a scratch folder, the bench compiled in 53 s
(before: about 29 minutes), and the largest function left is the ``clamp`` test's, of 72,000 lines. Each of the
twelve runs printed the same lines as the build before the change, apart from wall time, memory and the source path
of ``$finish``.

Results
-------

The sign-off's ``lock``, ``design``, ``bench``, ``mutants`` and ``coverage`` on the working tree of ``2d5bceb``
took 4 min 43 s and passed with the same figures as before: bench cycles 44,957, mutants 28 of 30 and 18 of 20 with
survivors 4, 12, 99 and 110, lines 100 %, branches 99.596 %.

``.ci/run`` on a clean clone of ``2d5bceb``, with ``HOME`` set to an empty folder and nothing else running, exited
with status 0 after 721 s (12.0 minutes). The steps' times, as CI printed them:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - model
     - pass
     - 17
   * - place
     - pass
     - 16
   * - check
     - pass
     - 1
   * - margin
     - pass
     - 9
   * - bad-inputs
     - pass
     - 400
   * - equivalence
     - pass
     - 9
   * - scan-shift
     - pass
     - 2
   * - capture
     - pass
     - 10
   * - xcheck
     - pass
     - 4
   * - zero-count
     - pass
     - 1
   * - fold-bounds
     - pass
     - 1
   * - early
     - pass
     - 77
   * - bench-8
     - pass
     - 17
   * - bench-slow
     - pass
     - 18
   * - sync-random
     - pass
     - 138
   * - function (the five sign-off groups, beside the steps above)
     - pass
     - 246

A second run in the same way at ``2a32244``, which changes only records, the README and ``signoff/pending``, exited
with status 0 after 848 s (14.1 minutes). Its longest steps were ``bad-inputs`` (477 s), the five sign-off groups
(291 s) and ``sync-random`` (168 s).

In the clean clone the ``lock`` group had no lock folder beside the project to compare and said N/A. On the working
tree it passed.

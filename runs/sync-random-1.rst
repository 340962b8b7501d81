Synchronizers that resolve late
===============================

Every crossing of the block passes through ``pfs_sync``, whose first stage takes its input exactly at each edge in
simulation. A first stage that resolves a cycle late, and a multi-bit input that is sampled with some bits old and
some new, are therefore never seen by the bench. ``make sync-random`` runs the bench's reset and crossing runs with a
simulation model of ``pfs_sync`` that gives both. Review row Q3 (Vanilla-PFS design review) was open for want of such
a run. The figures below come from the working tree over commit ``ce4a217``, with ``THREADS=4``, in the simulator of
``tools/``. The RTL and the bench were not changed.

The model
---------

``tests/sync_random_model.sv`` is a module ``pfs_sync`` with the RTL's parameter and ports, and it replaces
``rtl/pfs_sync.sv`` in the target's source list. Both stages are reset asynchronously as in the RTL. At each edge,
every bit of the first stage whose input changed inside the window keeps its old value on a coin toss, and every
other bit takes its input. A bit that was late takes the value it missed at the next edge, even if its input has
changed again since. Without that rule a late bit could lose a level held for a whole period, such as the shortest
``srst_n`` pulse as the host side sees it, which no synchronizer with an aperture shorter than a period can do. Each
instance draws its coins from its own xorshift generator, seeded from ``+sync_seed`` and its instance path, so a run
repeats exactly for a given seed.

.. list-table::
   :header-rows: 1

   * - plusarg
     - meaning
   * - ``+sync_seed=N``
     - seed of every instance's generator, required
   * - ``+sync_window_ns=W``
     - a change counts if it came at most W ns before the edge; ``any`` counts every change since the previous
       edge; required
   * - ``+sync_delay_path=NAME`` with ``+sync_delay_ns=D``
     - the input of every instance whose path contains NAME reaches the first stage D ns late
   * - ``+sync_exact_path=NAME``
     - an instance whose path contains NAME never resolves late
   * - ``+sync_trace=NAME``
     - each mixed sample of such an instance is printed

A mixed sample is a first-stage value that the input did not hold over the last two periods. The wrapper
``tests/sync_random_tb.sv`` counts the mixed samples that ``u_config_cdc.u_status_sync`` takes after ``hrst_n``
has cleared the status count, those that reach the compare while the crossing is enabled, and the samples of the
cleared count that pass a request before ``hclear_s`` ends the enable.

The first form of the model let a late bit simply take its input at the next edge, so in the mode ``any`` it could
lose a short pulse such as ``~srst_local_n`` at ``u_sclear_sync``. The runs ``reset_requests`` then failed on the
profile FIFO's assertion ``free_in_range`` and on status packets without a request. That was a fault of the model,
and with the rule above those errors were gone from every run.

The runs
--------

The target runs ``reset_requests``, ``srst``, ``hrst``, ``commit`` and ``arm_count`` with ``+then=lost_request``
at 8 channels, at sclk periods of 10.0 and 12.8 ns, with windows ``any`` and 2.0 ns and seeds 1 to 4, 80 runs in
3 min 5 s. ``make sync-random THREADS=4`` ends with ``sync-random: pass, 80 runs with 22 listed misses``, and a second
run gave the same misses.

.. list-table::
   :header-rows: 1

   * - run
     - 10.0 ns, any
     - 10.0 ns, 2.0 ns
     - 12.8 ns, any
     - 12.8 ns, 2.0 ns
   * - ``commit``
     - 4 of 4 pass
     - 4 of 4 pass
     - 4 of 4 pass
     - 4 of 4 pass
   * - ``arm_count``, ``lost_request``
     - 4 of 4 pass
     - 4 of 4 pass
     - 4 of 4 pass
     - 4 of 4 pass
   * - ``hrst``
     - 4 of 4 pass
     - 4 of 4 pass
     - seed 3 misses
     - 4 of 4 pass
   * - ``srst``
     - all miss
     - seed 4 misses
     - all miss
     - seeds 2, 3 and 4 miss
   * - ``reset_requests``
     - all miss
     - seed 4 misses
     - all miss
     - 4 of 4 pass

The target lists the 22 misses in ``SYNC_MISSES``. It fails on any other miss, on a listed run that passes and on a
listed run that is not run, which a list naming ``commit_p10.0_w2.0_s1`` and a seed 9 showed::

   sync-random: listed misses that pass: commit_p10.0_w2.0_s1
   sync-random: missed: commit_p10.0_w2.0_s9(not run)

A listed miss is judged as a whole, so a further error inside it goes unseen.

The misses
----------

Every miss of ``srst`` and ``reset_requests`` comes from ``u_sclear_sync`` resolving a cycle late after ``srst_n``
falls within the window before an hclk edge. ``sclear_h`` then rises at the third hclk edge after the fall, so
``host_in_ready`` falls there, a status request taken at that edge is dropped, and a status packet can start at it
and be truncated. With ``+sync_exact_path=u_sclear_sync`` all 32 runs of ``srst`` and ``reset_requests`` pass. The
three bench checks that fail are ``srst``'s check of ``host_in_ready`` from the third hclk edge on, the case verdicts
of ``reset_requests``, which owe an answer to a request taken at the third edge because the inbound monitor drops
only those of the first two, and the check that a truncated status packet started within three hclk periods of ``srst_n`` falling::

   ERROR at 431253.3 ns [shortest srst 9]: host_in_ready high before the copy after srst_n can be acknowledged
   (141.7 ns before the end of the settle time)
   ERROR at 603933.3 ns [srst_n 2 cycles in traffic at edge 15]: status packet truncated with no sample domain
   reset as it started

The checks follow Vanilla-PFS interface, section Resets ("``host_in_ready`` falls at the second rising edge of
``hclk`` after ``srst_n`` falls") and section Ordering, row "status request against ``srst_n``", which drops a
request taken at the first or second of those edges. Both are exact-edge statements about an asynchronous pin,
stricter than a synchronizer that resolves a cycle late can keep. The specification gives no allowance for the third
edge, so the bench was left as it is, and the runs are listed misses until the interface says what it allows.

``hrst_p12.8_wany_s3`` gives ``BENCH PASS`` but fails the fold's assertion ``start_after_clear`` at 693638.4 ns. An
``hrst_n`` fell two sclk cycles before ``pfs_subint`` marked a block as the first of a sub-integration, so
``hclear_s`` rose at the edge of the mark, and the marked block reached the fold 26 sclk cycles later in
``FOLD_CLEAR``. The
fold does not fold it, and a sub-integration starts after the clear as the interface requires. The miss stays with
``u_hclear_sync`` held exact, and the RTL's own synchronizer gives it too: a wrapper written for the purpose, not
kept, forced an ``hrst_n`` of two hclk cycles 0, 3 and 8 sclk cycles after a mark in the run ``workload`` at
10.0 ns, and each time the assertion failed at 93735 ns (the bench, which did not expect that reset, failed as
well). It is a fault by the letter of Vanilla-PFS specification,
section Sub-integrations ("The fold must be idle when the first block reaches it"), with no effect seen at the ports,
and it needs no late synchronizer. The bench's own ``hrst`` runs never put a reset there.

Row Q3
------

In the 80 runs of the target the first stage of ``u_status_sync`` took mixed samples of the cleared count only in
``reset_requests``. In the other runs the count is 0 when ``hrst_n`` falls. None of them reached the compare while it
was enabled, and no sample of the cleared count passed a request ahead of ``hclear_s``. With both paths of zero delay,
the count's clear and ``hrst_local_n`` reach their first stages at the same edge, and one late edge of
``u_hclear_sync`` only uses up the count's extra stage.

The case needs the path into ``u_hclear_sync`` to be slower than the count's, which the two separate 10.0 ns bounds
allow. With ``SYNC_PLUSARGS="+sync_delay_path=u_hclear_sync +sync_delay_ns=D +sync_exact_path=u_sclear_sync"`` it
appears once the delayed clear misses the edge that takes the count and then resolves late. The table gives, for
each ``reset_requests`` run, the mixed samples of the cleared count taken and those that passed a request at the
compare ahead of ``hclear_s``:

.. list-table::
   :header-rows: 1

   * - sclk period, window, D
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - 10.0 ns, any, none
     - 103, 0
     - 106, 0
     - 104, 0
     - 94, 0
   * - 10.0 ns, 2.0 ns, none
     - 28, 0
     - 29, 0
     - 21, 0
     - 23, 0
   * - 12.8 ns, any, none
     - 87, 0
     - 100, 0
     - 114, 0
     - 100, 0
   * - 12.8 ns, 2.0 ns, none
     - 23, 0
     - 19, 0
     - 22, 0
     - 19, 0
   * - 10.0 ns, any, 9.5 ns
     - 110, 53
     - 104, 49
     - 107, 46
     - 92, 47
   * - 10.0 ns, 2.0 ns, 9.5 ns
     - 28, 12
     - 29, 16
     - 21, 6
     - 22, 12
   * - 12.8 ns, any, 9.5 ns
     - 98, 33
     - 105, 40
     - 108, 32
     - 110, 48
   * - 12.8 ns, 2.0 ns, 9.5 ns
     - 21, 0
     - 15, 0
     - 20, 0
     - 17, 0

At seed 1 and 10.0 ns with ``any``, a delay of 1.0, 3.0 and 6.0 ns passed 7, 14 and 47 mixed samples (6, 17 and 27
at 12.8 ns), and none with the 2.0 ns window. The samples of the cleared count that passed, mixed or not, were up
to 86 a run. All 32 runs of ``hrst`` and ``reset_requests`` at 9.5 ns gave ``BENCH PASS``, so no status packet came
of those pulses, as the specification argues.

The runs with a delay also show the race on the profile FIFO's read pointer. ``hrst_n`` clears the pointer asynchronously, a
mixed sample of it reaches ``read_seen`` a cycle before ``hclear_s`` clears the write side, and ``wr_free`` leaves
its range for that cycle (1 ns delay, ``reset_requests_p10.0_wany_s1``)::

   954575.0 ns  rsync_s1 00000  read_gray_sync 10110  read_seen 20  write_pointer 20  wr_free 16  hclear_s 0
   954585.0 ns  rsync_s1 00000  read_gray_sync 00000  read_seen 27  write_pointer 20  wr_free 23  hclear_s 0
   954595.0 ns  rsync_s1 00000  read_gray_sync 00000  read_seen 0   write_pointer 20  wr_free 0   hclear_s 1

``free_in_range`` failed 1 to 38 times in 20 of the 32 runs at 9.5 ns and ``no_overflow`` in 3, with the bench
passing. The same race at the other end, with ``+sync_delay_path=u_sclear_sync +sync_delay_ns=9.5`` and
``u_hclear_sync`` exact, reaches the ports in ``srst_p12.8_wany_s1``. ``srst_n`` clears the write pointer, a mixed
sample of it gives ``write_seen`` 15 against ``read_pointer`` 12 while ``sclear_h`` is still low, and a stale word
leaves as the first word of a packet before the truncated trailer::

   ERROR at 97553.3 ns [srst folding]: outbound packet of 2 words starts with 00000000, not a header

That breaks Vanilla-PFS interface, section Resets, which has the next packet start with its header. The write
pointer's bits into hclk are bounded to 5.0 ns and the clear's path to 10.0 ns, so the offset lies within the
constraints. The comments in ``pfs_async_fifo`` and ``pfs_config_cdc`` that the pointer or count passes one stage
more than the clear, and so is always blocked, hold only while the clear reaches its first stage no later than the
pointer or count. Besides the exact-edge misses above, the 48 runs of ``srst``, ``reset_requests`` and ``hrst`` at
this offset gave ``host_in_ready`` high at the fourth hclk edge of ``srst_n`` in 11 runs, and two status packets
without a request and two status spectrum counters out of range in ``reset_requests`` with ``any``. These were not
traced.

How far apart the paths may be
------------------------------

The same probe was repeated with the delay on ``u_sclear_sync`` only (``+sync_exact_path=u_hclear_sync``), on
``srst`` and ``reset_requests`` at both periods, both windows and seeds 1 to 4, to find the offset at which errors
other than the exact-edge ones of row L1 begin. Up to 6.0 ns every error was of the exact-edge kind. At 7.0 ns
``reset_requests`` gave status packets without a request or with a spectrum counter out of range (three runs), at
8.0 and 9.0 ns the same in two and three runs, and only at 9.5 ns did a stale word leave as a header (one run).

On the released layout the clears are the earlier paths. ``make clear-order`` (``tests/clear_order.tcl``, in
``make signoff``) times the final database in the layout tool, one corner a session (ss_100C_1v60 with the maximum-RC
SPEF of the hand-off, ff_n40C_1v95 with the minimum-RC one), with the flip-flops' clear arcs enabled
(``sta_preset_clear_arcs_enabled``) and only the clocks and the reset pins' input delays constrained. For each reset
pin it compares the latest arrival of the clear at its synchronizer's first stage with the earliest arrival of any
bit that the clear must block, and fails unless the clear is ahead. On release 1.7's layout:

.. list-table::
   :header-rows: 1

   * - pin, clear
     - blocked bits at their first stage
     - lead at ss
     - lead at ff
   * - ``srst_n``, ``u_sclear_sync``
     - ``u_profile_fifo.u_write_sync``, five bits
     - 0.551 ns
     - 0.174 ns
   * - ``hrst_n``, ``u_hclear_sync``
     - ``u_profile_fifo.u_read_sync``, five bits
     - 0.523 ns
     - 0.178 ns
   * - ``hrst_n``, ``u_hclear_sync``
     - ``u_config_cdc.u_status_sync``, four bits
     - 0.588 ns
     - 0.199 ns
   * - ``hrst_n``, ``u_hclear_sync``
     - ``u_config_cdc.u_request_sync``
     - 0.602 ns
     - 0.204 ns

So the released block lies on the safe side of every race above, at both corners. The constraints do not keep it
there: each path is bounded to 10.0 ns on its own, and no constraint bounds a clear's arrival against the bits it
blocks, so a later layout could lose the order without a failing timing check, and ``make clear-order`` is the only
guard. The constraints keep no hold check from the reset pins, which is why the check constrains the pins itself. The
spoiled case ``tests/cases/clear_order_sclear_late.tcl`` gives the wire into ``u_sclear_sync`` a delay of 3 ns, and
the check then fails at both corners (``clear order ss_100C_1v60: FAIL, 1 clears not ahead``, a lead of -2.446 ns).
It runs in ``make final-cases``.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - spoiled copy
     - ``make bench-8``
     - ``make sync-random``
   * - ``rtl_status_count_binary.sed``, ``gray_next`` counts in binary
     - pass, 12 runs
     - pass, 80 runs with the same 22 listed misses
   * - ``rtl_fifo_pointers_binary.sed``, the FIFO's pointers cross in binary
     - pass, 12 runs
     - FAIL, all 80 runs miss

The binary status count cannot fail. The sample side steps its own count by one in each cycle in which the sample
differs from it, and a late first stage holds a value between two counts for one cycle only, at a time when the
host side's count is already ahead. A glitch therefore passes a request that was due, and the count never overtakes
the host side's. ``reset_requests`` passed up to 378 mixed samples a run as requests, and with ``u_sclear_sync`` held exact all
32 runs of ``srst`` and ``reset_requests`` gave ``BENCH PASS`` without an error. The Gray code keeps every sample a
value that the count held, as the specification says, but no outcome depends on it. Inside the listed misses the
error counts differed from the unspoiled RTL's (21 against 16 in ``reset_requests_p10.0_wany_s2``), with the same
kinds of error.

The binary FIFO pointers are refused by the FIFO's assertions, ``free_in_range`` and ``no_overflow`` (1843 and 368
times in ``commit_p10.0_w2.0_s1``), and by the bench in the listed runs, while 59 runs give ``BENCH PASS``.
``make bad-inputs`` gains the case ``sync_random_fifo_binary``, the runs of ``commit`` at seed 1 with the 2.0 ns
window, which must end with ``sync-random: missed: commit_p10.0_w2.0_s1 commit_p12.8_w2.0_s1``. That command was run
alone and gave the line, and the same runs pass on the unspoiled RTL. ``make bad-inputs`` as a whole was not run.

Not run
-------

The runs ``workload``, ``golden``, ``gaps``, ``alternation``, ``status``, ``clamp``, ``backpressure``,
``phase_edge`` and ``early_arm`` were not run with the model, nor any run at 16 channels, in the netlist or under
the sign-off command. Windows of 1.0 and 3.0 ns were tried on ``srst`` and ``reset_requests`` with seeds 1 to 4 while
the model was written and gave misses of the same kind. The path delays are a probe, not part of the target, and
only the paths into ``u_hclear_sync`` and ``u_sclear_sync`` were delayed. The RTL, the constraints and the bench were
not changed. The design review gains rows L1 to L4 for these findings, and the interface's section Resets says that
an edge counted from a reset pin may come one later.

Assertions held off until reset
===============================

The mutant runs of the first sign-off showed that the RTL assertions ``block_aligned`` (FFT) and
``read_write_high`` (fold lane) fire when a simulation starts from random register values and the clocks run
before reset. Each assertion was disabled only while ``rst_n`` was low, so a start state in which the domain's
reset had not yet been asserted was checked as if it were a state that the design can reach. This is the reason
for the RTL change after the freeze at commit ``540440c``. The change touches no logic that synthesis reads.

Every assertion now sits in a block that synthesis skips, together with an instance of ``pfs_check_enable``,
which sets a flag at the first clock edge with the domain's reset low and keeps a four-cycle history of the released
reset. A check is enabled only after the reset has been applied and then released for four cycles, which covers the
deepest ``$past`` of the checks (three cycles in ``write_back_distance``). The profile FIFO's checks, which see both
domains through the pointer synchronizer, wait for both resets in code of their own. The files are
``pfs_sample_in``, ``pfs_fft`` (one instance in each stage, beside its check), ``pfs_predict``, ``pfs_fold``,
``pfs_fold_lane`` and ``pfs_async_fifo``. The sign-off's design check allows code that only one tool reads only
around assertions, so the enable stands in the same block as the checks it serves.

The unknown-output check (``make xcheck``) gained the reset order ``clocks_first``, in which both clocks run for 40
sclk cycles from the start state before either reset falls, once in four states and from eight random start states.
Output words are counted from the first reset on, because a random start state can hold a word ready to leave.

.. list-table::
   :header-rows: 1

   * - run, on the working tree over commit ``201a96c``
     - assertions before the change
     - assertions after the change
   * - ``clocks_first``, four states
     - fail (X before reset)
     - pass
   * - ``clocks_first``, random start states 1 to 8
     - 3 of 8 fail with the old gating, 7 of 8 failed with a gate that only waited for a low reset
     - 8 of 8 pass
   * - ``host_first`` and ``sample_first``, 18 runs
     - pass
     - pass

The spoiled copy ``tests/cases/rtl_checks_before_reset.sed`` puts the old gating back, and ``make xcheck`` then
fails with these assertions firing before reset:

::

   180 xcheck_tb.dut.u_fft.g_stage[*].block_aligned
   160 xcheck_tb.dut.u_fold.g_lane[*].u_lane.read_write_high
   160 xcheck_tb.dut.u_fold.g_lane[*].u_lane.read_write_low
    40 xcheck_tb.dut.u_sample_in.queue_no_overflow
   clocks_first: FAIL, exit 1
   xcheck: FAIL

A copy in which one assertion always fails (before the shared module) was run once by hand to see the checks switch on: it fired at 480 ns,
after the release, in every run. The synthesized netlist after the change is byte for byte the netlist before it
(SHA-256 ``ba784838...``), and the equivalence of the placed netlist against the changed RTL passes.

Mutants and coverage
====================

The first mutant run on the passing bench (commit ``e0b36e4``, ``signoff run --only mutants,coverage``) caught 25
of the 30 mutants drawn over all modules, one short of the bar of 26, and met the bar in control logic.
Coverage of lines and branches passed.

::

   FAIL  mutants      1 of 2 items passed, 271 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)

Two of the survivors showed that no run brought the phase near a bin edge: bit 28 of ``PHASE`` inverted at the
load, and the clock of the register-file word that holds ``DIFF2[63:48]`` stuck. A short run with a random phase
model moves a bin only through the top bits of the phase, so low phase bits and high second differences were never
seen. The bench gained the run ``phase_edge``, which starts the phase five units below a bin edge and steps it one
unit a spectrum, then turns it back with a second difference of ``-2^48`` before it reaches the edge. The spectrum
at which the bin changes then depends on every bit of the loaded model. With it (commit ``f907c52``) the run gives:

::

   PASS  mutants      2 of 2 items passed, 277 s
   PASS  coverage     3 of 3 items passed, 98 s

The whole sign-off at commit ``e39b4b7`` drew one more survivor (the drain timer stuck), and nine survivors
remained, four over all modules and five in control logic. Each was worked through against the specification.
Five were caught by sharper runs at commit ``9c30164``, without a new run:

- ``gaps`` holds ``host_out_ready`` low for 40 hclk cycles after each header word. With bit 0 of the synchronized
  read pointer stuck, the write side then sees one more free word than there is, and the 17th word overwrites an
  unread one.
- ``hrst`` begins with a host reset while the block is idle and ends with one in the first sub-integration after
  arming. Every header must come from an armed epoch, and its skipped count must be bounded by the spectra formed
  since the sample domain left reset. This catches the sequencer's open state inverted and the skipped counter
  without reset.
- ``commit`` writes new scale registers right after a scale commit, without committing them, which must not leak
  into the waiting scale set.
- ``phase_edge`` gains a part in which each slot has a small offset and crosses a bin edge at its own spectrum,
  which shows a lost write to any offset word.

::

   PASS  mutants      2 of 2 items passed
           all: 28 of 30 caught; control: 18 of 20 caught

Four survivors remain, and none can be caught at the ports within the specification:

.. list-table::
   :header-rows: 1

   * - survivor
     - why no run sees it
   * - ``pfs_detect``: the X sample's tag taken on the Y cycle
     - the X and Y of a slot reach the detector on consecutive cycles with the same block tag, so the tag is equal
   * - ``pfs_fft``: bit 1 of the first stage's position counter inverted
     - stage 0 reads only bit 4 of its position, and the carry into bit 2 still comes every fourth sample
   * - ``pfs_fold``: the drain timer's end stuck, so the drain lasts one cycle instead of four
     - the dump then starts 38 ns earlier with the same words, since the header leaves ahead of the first read; the
       specification gives no latency
   * - ``pfs_fold``: the saturation of the zero-pair count stuck
     - the count is cleared at every header and saturates only after 2^32 zero pairs, about 110 s of sample time

With random start values the RTL assertions ``block_aligned`` and ``read_write_high`` fire before reset has acted,
in the bench as well as with the original one. Sign-off's gate simulations carry no assertions, so no check fails,
but the assertions are not gated by reset.

The bench has no run at 8 channels, since it may not override the parameter, so mutants and coverage are judged at
16 channels only.

Drain and zero-pair count
-------------------------

The two fold survivors were taken up again. The run ``phase_edge`` gained a fourth part, in which the phase starts
6.5 steps below the wrap and steps 1/16 bin a spectrum. The first seven spectra of an 8-spectrum sub-integration then
fold into bin 63 and the last into bin 0, so the read-modify-writes of the last spectrum fall on words 0 to 15 of
each parameter, which the dump reads first. The next profile must show those words cleared, and the part checks that
the spectra fell into the intended bins. It lengthens the run from 300 us to 485 us of simulated time, and in the
bench run after the change the eleven runs took 6.5 s of simulation together.

With the drain timer's end stuck, every run still passes, this part included. The first read of the dump waits for
the header's seven words, which are issued after the drain, so it follows the last write-back by 9 or 10 sclk cycles
with the drain of four cycles and by 6 or 7 with the mutant. These figures come from a probe of the fold in a copy of
the bench, which is not kept. The slot is the low part of the accumulator address, so the last vector of a spectrum
(slot 15) falls no earlier than word 15, which the dump reads more than 80 cycles after its first read. A read of the
dump and a write-back of the fold therefore never meet on one word, and the survivor stays listed.

The saturation of the zero-pair count stays a survivor of the sign-off's mutant check too. A short run reaches it
only if the count is preset near 2^32, which needs a write into the design. The sign-off does not allow its bench to
reach inside the design, and it repeats every run of the bench on the synthesized netlist, in which the register has
no name of its own. The saturation is shown at the ports by the project's own test instead, as described below.

The run before the new part is at commit ``a4c4509``. The run after it is on the working tree over commit
``db3b563``, whose design files are those of ``a4c4509``, with the bench as changed here.

::

   before  PASS  mutants      2 of 2 items passed, 379 s
                   all: 28 of 30 caught (3 set aside); control: 18 of 20 caught (1 set aside)
   after   PASS  mutants      2 of 2 items passed, 260 s
                   all: 28 of 30 caught (3 set aside); control: 18 of 20 caught (1 set aside)
           PASS  coverage     3 of 3 items passed, 130 s

.. list-table::
   :header-rows: 1

   * - run
     - all
     - control
     - survivors
   * - before, ``a4c4509``
     - 28 of 30
     - 18 of 20
     - detector tag, FFT position bit, drain timer, zero-pair saturation
   * - after, working tree over ``db3b563``
     - 28 of 30
     - 18 of 20
     - the same four

The project's own test of the saturation is ``make zero-count``. The bench gained the run ``zero_saturation``, which
``design.json`` does not list, so the sign-off never runs it. After the first profile the run asks for a preset of
the count and fails if none comes. The wrapper ``tests/zero_count_tb.sv`` instantiates the bench, writes 2^32 - 5
into the fold's count in the RTL between two sclk edges, and passes the value and the cycle to the bench's
reference, which counts on from them and saturates at 2^32 - 1. A gap of 40 sclk cycles then inserts 20 zero pairs.
The next header must give 0xFFFFFFFF, as the saturating count of Vanilla-PFS interface, section Outbound packets,
requires, and the header after it must give 0. The bench's own checks decide, and the target requires its ``BENCH
PASS``. The spoiled copy ``tests/cases/rtl_zero_count_wraps.sed`` removes the saturation, as the mutant does. Both
runs below are on the working tree over commit ``e68d8c3``, and each took under a second. The lines are taken from
their logs.

::

   make zero-count
   96935.4 ns [preset] zero pair count preset to fffffffb after cycle 7573
   183753.3 ns [after the gap] profile 1: first 212 folded 8 skipped 204 fft_shift 0 det_shift 9 alternation 0 zero pairs 4294967295
   270593.3 ns [after the gap] profile 2: first 424 folded 8 skipped 204 fft_shift 0 det_shift 9 alternation 0 zero pairs 0
   BENCH PASS
   zero-count: pass

   make zero-count CASE=tests/cases/rtl_zero_count_wraps.sed
   ERROR at 183753.3 ns [after the gap]: profile 1 zero pairs 15, bench counts 4294967295 to 4294967295
   BENCH FAIL zero_saturation: 1 errors
   zero-count: FAIL

Run alone in the bench, ``zero_saturation`` fails with ``bench set-up: no outer module preset the zero pair
count``. With the bench so changed, ``signoff run --only lock,design,bench`` passed with the eleven listed runs, and
``signoff run --only mutants`` kept the same four survivors. The sign-off's mutant is ``'&zero_count' stuck at 0 in
'!(&zero_count)'``, which the spoiled copy reproduces.

::

   PASS  mutants      2 of 2 items passed, 273 s
           all: 28 of 30 caught (3 set aside); control: 18 of 20 caught (1 set aside)

Release 1.1
-----------

The RTL of release 1.1 adds ``pfs_delay_store`` and the gate of each macro's ``clk1``, so the sign-off drew again. On
the first draw the delay store's words were an unpacked array read at a variable address, which the mutant check's
reader turns into a memory cell that its prover cannot model, and no survivor was tried for equivalence (27 of 30
caught). With the words in per-word registers and a packed read vector (``c85b3a4``) the proofs ran again. The
record run at ``2aff8fa`` gives:

::

   PASS  mutants      2 of 2 items passed, 405 s
           survivor 4 (all): u_detect.take_x inverted as the condition of 'if (take_x) begin'
           survivor 31 (all): 'timer == 9'd3' stuck at 1, in the logic of u_fold.fold_state
           survivor 32 (all): u_predict.step_high is never reset
           survivor 100 (control): u_fft.g_stage[0].position[1] inverted

That is 27 of 30 over all modules and 19 of 20 in control logic. Three survivors are those above: the detector tag,
the FFT position bit and the drain timer. The new one is ``step_high`` without its reset, and no run at the ports
can see it either. ``step_high`` only opens the gate of the high halves of the phase model's registers, for the
step after each low step. Without the reset it keeps its value while the reset lasts and for one cycle after, so
the high halves may take a few extra steps then. A reset of the sclk domain clears ``model_valid`` and leaves the
predictor unarmed, and the next arm commit loads every half of the model before ``model_valid`` is set and before
any spectrum reads the phase, so the extra steps are overwritten. The zero-pair saturation was not drawn this time,
and ``make zero-count`` still tests it.

Two mutants fell in ``pfs_delay_store``, both on the write counter of FFT stage 0 (bit 2 inverted, and bit 0 stuck
at 1 in the increment), and the run ``golden`` caught both. The unit's check ``tap_delayed`` compares each tap with a
shift register of the whole store from reset on, and ``make bad-inputs`` shows it failing on
``tests/cases/rtl_store_wraps_early.sed``.

Release 1.2
-----------

The RTL and bench of release 1.2 are the patched copies in ``build/eco``, and the sign-off's configuration is
``signoff/pfs-eco.toml``. Its draw (record run of release 1.2, the same as the function run before it) gives:

::

   PASS  mutants      2 of 2 items passed, 485 s
           survivor 4 (all): u_detect.take_x inverted as the condition of 'if (take_x) begin'
           survivor 31 (all): 'timer == 9'd3' stuck at 1, in the logic of u_fold.fold_state
           survivor 100 (control): u_fft.g_stage[0].position[1] inverted

That is 28 of 30 over all modules and 19 of 20 in control logic. The survivors are three of those of release 1.1,
with the reasons given above, and ``step_high`` was not drawn. No mutant fell in the clamp logic, so the bench's clamp
run was also tried against 20 faults planted by hand in a copy of the release 1.2 RTL, each run through every run of
the bench at 16 and at 8 channels:

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - flags never cleared (both sets, fold only, detector only)
     - status then clamp, and golden at 16 channels for the detector cases
   * - detector flag taken from every vector, folded or not
     - status then clamp (clamps in the spectra that the dump skips)
   * - flags cleared at the end of the dump in place of the start
     - status then clamp (after ``hrst_n``)
   * - fold lanes Q and U swapped, detector lanes U and V swapped
     - backpressure, status then clamp, and golden at 16 channels for the detector
   * - fold lanes I and Q swapped, detector lanes I and Q swapped
     - status then clamp, and golden at 16 channels for the detector
   * - fold and detector groups swapped
     - arm_count, status then clamp, and golden at 16 channels
   * - fold flag on the upper bound only, on the lower bound only
     - backpressure, status then clamp
   * - fold flag set by a sum exactly at a bound
     - status then clamp (a word that ends at exactly -2^31)
   * - detector comparison with ``>=`` or ``<=`` at its bounds
     - status then clamp (values delivered at exactly the bounds)
   * - detector clamp taken before the shift
     - commit, phase_edge, early_arm, status then clamp, and golden at 16 channels
   * - fold clamp of the last vector lost
     - status then clamp
   * - the first vector's detector clamp lost at the start
     - status then clamp
   * - flags always zero, as in release 1.1
     - arm_count, backpressure, status then clamp, and golden at 16 channels
   * - no reset of the flags by the sclk-domain reset
     - none

The last survives because the first vector of every sub-integration clears the flags, so no header can show what
the reset left. The last-vector fault first survived, because a clamp in slot 0 falls early in the last block, and
the fold's clamp cases moved to slot ``C - 1`` to catch it. A flag that fired only at a sum of exactly 2^31 - 1 would
not be caught: 256 full-scale updates reach 2^31 - 256, and no run reaches the upper bound exactly.

A second draw with ``--seed 2``, outside the sign-off (``signoff run signoff/pfs-eco.toml --only mutants --seed 2``
on the release 1.2 sources), caught 28 of 30 over all modules and 18 of 20 in control logic, and drew no mutant in
the clamp logic either. Its four survivors lie in release 1.1 logic and have no better test yet:

::

   survivor 12 (all): pfs_host_rx.sv:96: bit 0 of a constant inverted in 'count_index == 2'd2'
   survivor 23 (all): pfs_predict.sv:187: u_predict.pending_phase[43] stuck at 1
   survivor 105 (control): pfs_host_rx.sv:178: 'address == i' inverted in 'register_write && address == i',
       in the logic of u_host_rx.g_model[9].u_gate.enable
   survivor 106 (control): pfs_subint.sv:169: u_subint.seq_count is never reset

Why the bench misses them was not analysed in this release, and no proof was tried beyond the check's own. They are
listed as open.

Release 1.3
-----------

The record run of release 1.3 at ``6992226`` (``make signoff SIGNOFF_FLAGS=--record``) drew the same mutants as
release 1.2 and caught 28 of 30 over all modules and 19 of 20 in control logic. The survivors are release 1.2's three:
the detector's tag (``rtl/pfs_detect.sv:85``, ``take_x`` inverted as the condition of the X capture), the drain
timer (``rtl/pfs_fold.sv:160``, ``timer == 9'd3`` stuck at 1) and the FFT's position bit
(``u_fft.g_stage[0].position[1]`` inverted), for the reasons given above. The draw took no mutant in the new clock
gates of the macros' ``clk0`` or of the predictor's phase models. By reasoning, an enable of a ``clk0`` gate stuck at
1 would survive any bench, because the macro then sees more clock edges but the same selects, and only its power
changes. No test was added for it.

Release 1.4
-----------

The RTL of release 1.4 takes every clock gate's test pin from ``scan_en`` and adds simulation checks of the macro
clocks, so the mutant check drew again. The draws below were run on the working tree over commit ``2097ed3``. The
draws with the default seed and with ``--seed 2`` were run on the bench of release 1.3, and those with ``--seed 3``
and ``--seed 4`` on the bench with the parts of the runs ``phase_edge`` and ``srst`` described here, but before the
part of ``srst`` in test mode. Each command is ``signoff run signoff/pfs.toml --only mutants -j 4`` with the seed
given, two draws at a time.

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - time
     - survivors
   * - default seed, release 1.3 bench
     - 27 of 30 (1 set aside)
     - 19 of 20 (1 set aside)
     - 723 s
     - detector tag, ``status_req_s`` without reset, sample reset synchronizer open in test mode, FFT position bit
   * - seed 2, release 1.3 bench
     - 28 of 30 (3 set aside)
     - 18 of 20
     - 714 s
     - commit length constant, ``pending_phase[43]`` stuck at 1, word 9 of the phase model written by every other
       address, ``seq_count`` without reset
   * - seed 3, new bench
     - 27 of 30 (1 proved equivalent)
     - 16 of 20 (1 proved equivalent)
     - 949 s
     - seven, listed below
   * - seed 4, new bench
     - 27 of 30
     - 19 of 20
     - 923 s
     - four, listed below

All four draws pass the bars of 26 of 30 and 14 of 20. The default seed and seed 2 were drawn again on the new
bench, with the part of ``srst`` in test mode in its first form, which lowered ``test_mode`` just after the
resets ended rather than while they were low:

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - time
     - survivors
   * - default seed, new bench
     - 28 of 30 (1 set aside)
     - 19 of 20 (1 set aside)
     - 918 s
     - detector tag, ``status_req_s`` without reset, FFT position bit
   * - seed 2, new bench
     - 29 of 30 (3 set aside)
     - 19 of 20
     - 920 s
     - commit length constant, ``seq_count`` without reset

The synchronizer open in test mode is now caught by ``srst``, and ``pending_phase[43]`` and the word 9 enable by
``phase_edge``. The times of the redraws and of seeds 3 and 4 are longer because a bench run of the sign-off ran
beside them. The drain timer (``rtl/pfs_fold.sv:160``) was not drawn this
time, because the renamed port moved the draw. Its reason of release 1.1 stands: the dump then starts three sclk
cycles earlier with the same words, and the specification gives no latency for it.

Survivors caught by sharper runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``phase_edge`` gains a fifth part. The phase starts five units above the edge of bin 50, with every bit from 3 to 57
clear, ``DIFF1`` is -256 and ``DIFF2`` is ``0xFFFFFFFF_F8000000``. The phase falls by one unit and then by two as
the second difference speeds it up, and it crosses the edge at spectrum 4 of a 12-spectrum sub-integration. A bit
of ``PHASE`` stuck at 1 holds the phase above the edge for the whole sub-integration, and a lost write to the word at
address 0x009 (``DIFF2[31:16]``) moves the crossing to spectrum 3. The earlier parts all started just below an edge,
where the low bits of the phase are ones, so a bit stuck at 1 could not be seen.

``srst`` gains two parts. It first applies both resets with ``test_mode`` high, where each passes straight through
its synchronizer, and the bench's monitors require ``host_in_ready`` and ``host_out_valid`` low while the pins are
low. ``test_mode`` falls while each reset is still low, as the tester leaves test mode. It ends with the shortest ``srst_n`` pulse that the specification allows, two sclk periods, at ten offsets from
0.05 to 0.95 of an hclk period after an hclk edge, each during a dump. Every cut packet must end with its truncated
trailer, and the profile after each re-arm is checked word by word. The last profile must arrive whole. Every second
pulse meets a full profile FIFO with ``host_out_ready`` held low.

.. list-table::
   :header-rows: 1

   * - survivor
     - run that catches it
     - spoiled copy, ``make bench-8 CASE=...``
   * - ``pfs_predict.sv:200``, ``pending_phase[43]`` stuck at 1 (seed 2)
     - ``phase_edge``, falling part
     - ``rtl_phase_bit_stuck.sed``: ``missed: phase_edge``
   * - ``pfs_host_rx.sv:178``, ``address == i`` inverted in the enable of ``g_model[9]`` (seed 2)
     - ``phase_edge``, falling part
     - ``rtl_diff2_word_open.sed``: ``missed: phase_edge``
   * - ``pfs_reset_sync.sv:22``, ``rst_n_in`` stuck at 1 in ``u_srst_sync`` (default seed)
     - ``srst``, resets in test mode
     - ``rtl_srst_sync_test_open.sed``: ``missed: srst``

Both spoiled copies of the predictor pass the release 1.3 run ``phase_edge`` at 16 channels. With the spoiled
synchronizer the new part fails with ``host_in_ready high during srst_n``. The shortest pulse was seen to fail on
``rtl_sclear_two_samples.sed``, in which the host side takes the sample domain's reset only when it is seen at two
hclk edges in a row. The pulse from 0.05 hclk periods then reaches the host side once, the cut packet has no trailer
and a stale word follows:

::

   ERROR at 315633.3 ns [shortest srst 0]: profile packet of 24 words ends with 00000000, not a truncated trailer for 23 words
   ERROR at 315633.3 ns [shortest srst 0]: profile 1 word 20 (bin 0 slot 3 Q): expected 00000000 got 20000000

The release 1.3 run ``srst`` passes on that copy. All four cases are in ``make bad-inputs``.

Survivors proved equivalent
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two survivors of seed 2 change no output of their module. Each was proved on a miter of the module and its mutated
copy, with ``scan_en`` low, the clock gate cell modelled as its latch and AND gate, the clocks free and every
register starting at zero. The miter asserts that the outputs agree, together with an invariant that relates the
registers of the two copies, and the proof is k-induction of depth 8. Each miter was also seen to fail on a copy that
does change an output.

- ``pfs_host_rx.sv:96``, bit 0 of the constant in ``count_index == 2'd2``. With ``2'd3`` a commit of five or more
  words stays in ``PACKET_COMMIT`` for one more word where the design discards. That word is taken by no count word,
  and the next word gives the same bad packet or the same discard, so the invariant allows exactly that pair of
  states with the count index at 3.
- ``pfs_subint.sv:169``, ``seq_count`` without reset. After a reset the sequencer stays in ``SEQ_IDLE`` or
  ``SEQ_FIRST`` with ``started`` and ``decision_due`` clear until a block marked as spectrum 0, which sets
  ``seq_count`` to 0 in both copies. Nothing reads the count before then.

::

   host_rx   engine_0 (smtbmc yices) returned pass for basecase
             engine_0 (smtbmc yices) returned pass for induction
             successful proof by k-induction.  DONE (PASS, rc=0)
   subint    engine_0 (smtbmc yices) returned pass for basecase
             engine_0 (smtbmc yices) returned pass for induction
             successful proof by k-induction.  DONE (PASS, rc=0)
   host_rx with the constant 2'd1    returned FAIL for basecase  DONE (FAIL, rc=2)
   subint with spectrum 0 counted 1  returned FAIL for basecase  DONE (FAIL, rc=2)

A first attempt on ``pfs_subint`` by property-directed reachability, without the invariant, did not finish in 400 s
and was stopped. The miters are not part of ``make`` and are not in the repository.

Survivors that no run at the ports can see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - survivor
     - why no run sees it
   * - ``pfs_detect.sv:85``, ``take_x`` inverted in the logic of ``x_tag`` (default seed)
     - as in release 1.1, the X and Y of a slot arrive on consecutive cycles with the same block tag. No proof was
       made, because the module alone is not equivalent, and it needs the FFT's tag timing as an assumption
   * - ``pfs_fft.sv:141``, ``g_stage[0].position[1]`` inverted (default seed)
     - as in release 1.1, stage 0 reads only bit 4 of its position, and the carry into bit 2 still comes every
       fourth sample. No proof was made in this release
   * - ``pfs_config_cdc.sv:160``, ``status_req_s`` without reset (default seed)
     - the pulse is high for one sclk cycle after a status request crosses. A reset that falls in that cycle drops
       the request in the design, and the mutant answers it after the reset. The specification does not say whether
       a status request met by a sample-domain reset is answered, so neither outcome can be checked
   * - ``pfs_fft.sv:62``, the lower saturation of stage 3's imaginary sum stuck (seed 4)
     - the parts stay within 27,447 (specification, section Widths), so the stage saturation never acts
   * - ``pfs_fold_lane.sv:74``, ``read_enable`` stuck at 1 in lane 1's ``read_low`` (seed 3)
     - the extra reads fall in cycles whose read data no register takes, and a write-back still wins the port

Open survivors
~~~~~~~~~~~~~~

These were drawn by seeds 3 and 4 and were neither given a test nor a reason in this release:

- ``pfs_predict.sv:284``, ``diff3[1]`` stuck at 0. No run loads a ``DIFF3`` whose bit 33 matters near a bin edge
- ``pfs_detect.sv:169``, bit 31 of the shifted V stuck at 0 in its upper clamp compare. It shows only for V within
  2^23 above 2^31 at ``DET_SHIFT`` 0
- ``pfs_fft.sv:331``, the detector's tag taken from stage 2 in place of stage 3
- ``pfs_detect.sv:186``, ``d_first_slot`` without reset
- ``pfs_detect.sv:158``, ``product_cross`` inverted in the logic of ``stokes_tag``
- ``pfs_subint.sv:145``, ``start_tag`` inverted in the logic of ``fold_seen_low``
- ``pfs_sync.sv:12``, ``u_sclear_sync.sync_out`` without reset
- ``pfs_fold.sv:120``, ``parity`` without reset
- ``pfs_fft.sv:182``, the condition of stage 1's ``tag_hold`` inverted

Fold bounds
~~~~~~~~~~~

A sum of exactly 2^31 - 1 takes more updates than a run can afford (256 full-scale updates reach 2^31 - 256), so
``make fold-bounds`` runs the bench's run ``fold_bounds`` inside ``tests/fold_bounds_tb.sv``. The run folds
sub-integrations of one spectrum of constant samples, all in bin 0. During each dump it computes the steady Stokes
values of slot 0 and asks for word 0 of each parameter to be preset so that the next update ends exactly on a bound,
or one beyond it. The wrapper writes the words into the macro models, and the bench's reference starts those words
from the presets. The first pattern gives positive Q, U and V and the second negative ones, so the four profiles are:

.. list-table::
   :header-rows: 1

   * - profile
     - sums
     - fold flags (V U Q I)
   * - 1
     - I, Q, U and V at 2^31 - 1
     - 0000
   * - 2
     - I, Q, U and V at 2^31
     - 1111
   * - 3
     - I at 2^31 - 1, Q, U and V at -2^31
     - 0000
   * - 4
     - I at 2^31, Q, U and V at -2^31 - 1
     - 1111

The run checks that each profile met the sums it was meant to. Run alone in the bench it fails with ``bench set-up:
no outer module preset the accumulator words``. ``rtl_fold_flag_at_top.sed`` sets the fold's flag at a sum of
exactly 2^31 - 1 as well, and the target then fails:

::

   make fold-bounds
   fold-bounds: pass

   make fold-bounds CASE=tests/cases/rtl_fold_flag_at_top.sed
   ERROR at 174993.3 ns [upper bound passed]: profile 1 clamp flags: detector 0000 fold 1111, expected 0000 0000 (V U Q I)
   ERROR at 342033.3 ns [lower bound passed]: profile 3 clamp flags: detector 0000 fold 0001, expected 0000 0000 (V U Q I)
   fold-bounds: FAIL

Macro clock gates
~~~~~~~~~~~~~~~~~

Release 1.3 reasoned that a ``clk0`` gate enable stuck at 1 would survive any bench. The checks
``port0_when_selected`` and ``port1_when_enabled`` of ``pfs_sram`` now see it. With ``.enable (1'b1)`` on
``u_port0_gate`` (``rtl_clk0_gate_open.sed``) every run of ``make bench-8`` fails, first at 20 ns:

::

   ERROR: .../rtl/pfs_sram.sv:72: [ProcAssertFail] immediate assertion failed
          Time: 20000  Scope: bench_verdict_tb.bench.dut.u_fold.g_lane[0].u_lane.u_sram_low.port0_when_selected
   bench-8: FAIL, missed: workload golden gaps alternation commit arm_count srst hrst backpressure status_then_clamp phase_edge early_arm

The mutant check reads the RTL without its assertions, so such a mutant would still survive there.

Findings
~~~~~~~~

- The first form of ``port0_when_selected`` failed on a legal reset. When ``srst_n`` falls while sclk is low, in a
  cycle in which a macro is selected, the reset clears the select before the edge, and the gate, whose latch is still
  open, rightly gives the macro no clock. The check compared against the select that it took at the falling edge
  before, and failed (at 315020 ns and 370330 ns at 10.0 ns). The checks now take the enable as the gate's latch holds
  it at the rising edge (``d585c02``), and the run ``srst`` keeps the stream running through those pulses.
- The specification does not say what becomes of a status request that meets a sample-domain reset.

Bench
~~~~~

With these changes and the fixed clock checks every run passes at 16 channels in the sign-off (``signoff run
signoff/pfs.toml --only design,bench``, 16 of 16 items, ``rtl_simulation_s=12.816`` and ``bench_cycles=44957``), and
``make bench-8`` and ``make bench-slow`` (12.8 ns) pass. The run ``srst`` now ends at 547 us of simulated time in
place of 303 us, and ``phase_edge`` gains about 95 us. The release 1.3 bench gave ``rtl_simulation_s=11.005`` in the
same check at ``2097ed3``.

Release 1.5
-----------

The nine open survivors of release 1.4 (seeds 3 and 4) were taken up again, together with review row R8 and the
meeting of a status request with a reset of the sample domain. Neither the RTL nor the draw changed. The draws were
repeated with the RTL of commit ``2f568c7``, on the bench of release 1.4 (seed 3) and on the bench part-way
through the changes below (seed 4), which gave the same nine, and again on the final bench.
Each command is ``signoff run signoff/pfs.toml --only mutants -j 4`` with the seed given.

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - time
     - survivors
   * - seed 3, release 1.4 bench
     - 27 of 30 (1 proved equivalent)
     - 16 of 20 (1 proved equivalent)
     - 895 s
     - ``diff3[1]``, V bit 31, detector tag from stage 2, lane 1 ``read_low``, ``d_first_slot``, ``product_cross``,
       ``start_tag`` in ``fold_seen_low``
   * - seed 4, bench part-way through the changes
     - 27 of 30
     - 19 of 20
     - 994 s
     - ``u_sclear_sync.sync_out``, ``parity``, stage 3 saturation, stage 1 ``tag_hold``
   * - seed 3, final bench
     - 28 of 30 (1 proved equivalent)
     - 17 of 20 (1 proved equivalent)
     - 989 s
     - V bit 31, detector tag from stage 2, lane 1 ``read_low``, ``d_first_slot``, ``product_cross``
   * - seed 4, final bench
     - 27 of 30
     - 19 of 20
     - 1,017 s
     - the same four

The lane 1 ``read_low`` and stage 3 saturation survivors keep their reasons of release 1.4.

.. list-table::
   :header-rows: 1

   * - survivor
     - outcome
   * - ``pfs_predict.sv:284``, ``diff3[1]`` stuck at 0 (seed 3)
     - caught by ``phase_edge``, sixth part
   * - ``pfs_subint.sv:145``, ``start_tag`` inverted in the logic of ``fold_seen_low`` (seed 3)
     - caught by ``hrst``, host resets across a block
   * - ``pfs_detect.sv:158``, ``product_cross`` inverted in the logic of ``stokes_tag`` (seed 3)
     - equivalent, proved on the detector
   * - ``pfs_detect.sv:186``, ``d_first_slot`` without reset (seed 3)
     - no port sees it, proved on the detector with ``d_first_slot`` taken under ``d_valid``
   * - ``pfs_fft.sv:331``, the detector's tag taken from stage 2 (seed 3)
     - no port sees it, proved on the filter bank and FFT
   * - ``pfs_fft.sv:182``, stage 1's ``tag_hold`` condition inverted (seed 4)
     - no port sees it, proved on the filter bank and FFT
   * - ``pfs_detect.sv:169``, bit 31 of the shifted V stuck at 0 in the upper compare of ``d_v`` (seed 3)
     - no input reaches it, by the bound of the specification, section Widths
   * - ``pfs_sync.sv:12``, ``u_sclear_sync.sync_out`` without reset (seed 4)
     - no port sees it: every reader is held by the same reset
   * - ``pfs_fold.sv:120``, ``parity`` without reset (seed 4)
     - no port sees it: the fold does not depend on the parity's phase

Sharper runs
~~~~~~~~~~~~

``phase_edge`` gains a sixth part. The phase starts one unit below the edge of bin 27 (of 64), ``DIFF1`` is 255 and
``DIFF2`` is ``2^24 - 2``, so neither carries. ``DIFF3`` holds 2 in its high word and a random low word. The second
difference then carries into the first at spectrum 2 and the phase crosses the edge at spectrum 3. With bit 33 of
``DIFF3`` lost the phase never moves, and 128 accumulator words of the profile differ.

The sequencer decides the start after a host reset at the first block that finds the fold ready, once the fold has
been busy. With ``start_tag`` inverted it forgets the busy fold at every block, so a start is lost when the clear
after the reset ends in the cycle right after a block enters the FFT, one cycle in 2C. ``hrst`` gains a part of
2C host resets with sub-integrations of one spectrum. Each reset is released at the hclk edge that puts the end of
the clear at its own offset from the blocks, found from the pair cycles of the bench's model, and the header of the
next sub-integration must appear within 40 us. Where the ratio of the clocks leaves half the offsets out (10.0 ns),
one missing sample time moves the blocks by a cycle. A probe of the fold in a copy of the bench, which is not kept,
saw the clear end at every one of the 2C offsets at 16 channels with sclk at 10.0 and 12.8 ns, and at 8 channels.
The mutant then fails with ``no profile packet reached word 7 in 40 us`` at offset 30 (16 channels) and 14
(8 channels).

Both parts were run on the spoiled copies ``rtl_diff3_bit_lost.sed`` and ``rtl_fold_seen_low_cleared.sed``, which
the release 1.4 bench passes, and ``make bench-8`` then fails with ``missed: phase_edge`` and ``missed: hrst``.

Proofs
~~~~~~

The proofs follow the method of release 1.4 (Yosys and SymbiYosys, every register starting at zero, ``scan_en``
low), with two differences. The miters compare the outputs that the mutated register reaches, and the values of the
detector are left out, because a mutated tag, valid or reset reaches none of them. For the FFT the gated flip-flops
of the stage counters and of the filter bank's position take their gate's enable as a clock enable, which is what a
latch gate gives them, so that one clock remains, and the proof is by property-directed reachability. Each miter was
also seen to fail on a copy that changes an output.

- ``product_cross`` in ``stokes_tag``. The mutant loads ``stokes_tag`` in the cycles without ``product_cross`` and
  keeps it while ``product_cross`` is high. Those cycles follow a Y sample, so no X has changed ``x_tag`` since, and
  the tag that ``d_tag`` takes is the same. The invariant relates the tag pipeline with ``cross_phase``,
  ``partial_cross`` and ``product_cross``, and the miter compares every output except the values.
- ``d_first_slot`` without reset. The mutant keeps the old value through a reset, but ``d_valid`` is reset and
  ``d_first_slot`` is loaded in the same edge that raises ``d_valid`` again. The fold and the predictor read it only
  with ``d_valid`` high. The miter compares ``d_first_slot`` with ``d_valid`` and fails when it compares it in every
  cycle, which is why the sign-off's proof could not replace it.
- Detector's tag from stage 2. The filter bank marks every 2C-th valid sample as a block's first, and a block's
  first sample leaves stage 3 within 2C valid samples of entering stage 2, so stage 2 still holds its tag. The
  property proved on the filter bank and FFT is that stage 2's registered tag equals ``t_tag`` whenever ``t_valid``
  and ``t_first`` are high. The detector takes ``t_tag`` into ``d_tag`` only with the X sample that carries
  ``t_first``, since ``x_first`` and ``x_tag`` are loaded together.
- Stage 1's ``tag_hold`` inverted. The mutant's stage 1 follows stage 0's tag except in the cycle of a first sample,
  so it takes a block's tag a cycle after the block enters stage 0, after the block before it has entered stage 2.
  The miter copies the mutant's tag path from stage 1 to stage 3 beside the design and proves that it gives
  ``t_tag`` whenever ``t_valid`` and ``t_first`` are high. With stage 1's condition not inverted the copy equals
  ``t_tag`` in every cycle, which checks the copy.

::

   product_cross     engine_0 (smtbmc yices) returned pass for basecase
                     engine_0 (smtbmc yices) returned pass for induction
                     successful proof by k-induction.
   d_first_slot      successful proof by k-induction.
     every cycle     returned FAIL for basecase at step 6
   tag from stage 2  engine_0 (abc pdr) returned PASS
   tag_hold stage 1  engine_0 (abc pdr) returned PASS
     copy checked    engine_0 (abc pdr) returned PASS
   spoiled copies    stokes_tag from partial_tag: FAIL at step 6; t_tag from the FFT's input: FAIL at step 39

A first attempt with both FFTs of a miter, gold and mutant, each with its detector, and the gated clocks kept, did
not finish in 20 minutes and was stopped. The miters are not part of ``make`` and are not in the repository.

Survivors that no run at the ports can see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- V bit 31. The filter bank's parts lie within 1,213, so a vector enters the FFT no longer than 1,715. Each of the
  four butterfly stages at most doubles a vector's length, and the twiddle product and its floor add less than
  0.01%, so ``|X|`` and ``|Y|`` stay below 27,453, and ``|V| = 2 |xi yr - xr yi| <= 2 |X| |Y|`` below 1.51 x 10^9,
  under 2^31. Bit 31 of a non-negative V is therefore 0 at any ``DET_SHIFT``, and a negative V keeps bit 33 set with
  bit 31 cleared. No machine proof was made, because the detector alone does not bound its inputs.
- ``u_sclear_sync.sync_out`` without reset. The mutant differs only from the fall of ``hrst_local_n`` to the next hclk
  edge, at which the first stage, held in reset, clears it. Every reader of ``sclear_h`` (the hclk side of
  ``pfs_config_cdc``, the read side of the profile FIFO and ``pfs_profile_tx``) is held in reset by the same
  ``hrst_local_n`` then, and ``hrst_local_n`` always spans an hclk edge: the reset synchronizer releases it at an
  edge, and in test mode a reset lasts at least two cycles. With it every run of the bench passes at 16 channels. No
  proof was made.
- ``parity`` without reset. The mutant's parity after a reset depends on the reset's length. The fold loads its E0
  register on even cycles of whatever phase it has, the drain and the dump do not use it, and the last write-back
  still falls well ahead of the dump's first read. With the register given a start value of 0 and of 1 in a copy of
  the RTL, every run of the bench passed at 16 channels. No proof was made, because the miter would need the
  memories.

Review row R8
~~~~~~~~~~~~~

The copy of the register file when a reset of the sclk domain ends loads only the waiting scale set. The block is
unarmed after the reset, nothing leaves ``SEQ_IDLE`` but an arm commit, and an arm loads the scale set from the
register file and clears the waiting one (``pfs_subint``), so the copied scale set never reaches a profile. What the
copy does at the ports is to keep ``host_in_ready`` low until the sample domain takes requests again. Status
requests are not acknowledged, and the sample side ignores the request toggles for 15 cycles after a reset, so two
status requests in that time cancel and neither is answered. R8's failing case is prevented by the unarmed predictor,
not by the copy.

``srst`` now offers two status requests on consecutive hclk cycles from the release of ``srst_n`` on, in its dump
part, and both must be answered. With the copy dropped (``tests/faults/scale_copy_dropped.patch``, and the spoiled
copy ``rtl_scale_copy_dropped.sed`` in ``make bad-inputs``) ``host_in_ready`` rises as soon as the host side leaves
the clear, and the run fails with ``status request not answered in 20000 hclk cycles`` at 16 and at 8 channels, in the
simulator and in a Verilator build of the bench. Every other run passes with it. The fault is not yet listed in the
sign-off's configuration.

Status requests against a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the RTL a status request that meets a reset of the sample domain is dropped: the host side clears its toggle with
``sclear_h``, and the sample side resets its synchronizer, its count of waiting requests and the packet writer. A
status packet that is leaving is closed with a truncated trailer like a profile. ``host_in_ready`` falls only at the
second hclk edge after ``srst_n``, so a request can still be taken at the first two edges, and it is dropped too.
Vanilla-PFS interface, section Ordering, now gives these outcomes, and those of a status request against a commit and
against ``hrst_n``, of a commit against either reset, of a register write against a copy, and of a write packet
against ``hrst_n``. The bench drops a waiting request at ``srst_n``, accepts a status packet closed by a truncated
trailer, and no longer counts it as an answer.

``status`` gains two parts: a request waiting behind a dump when ``srst_n`` falls, and one taken at the second hclk
edge after it, must both go unanswered, and the next request must report the reset's counts. Then a status packet
whose first word waits on the link with ``host_out_ready`` low must end with a truncated trailer for one word.
``srst`` checks that an arm commit waiting for its acknowledge at ``srst_n`` leaves the block unarmed, and ``hrst``
drops a status request waiting behind a dump. ``rtl_status_packet_not_closed.sed``, which exempts status packets from
the trailer, fails ``status`` and passes the release 1.4 bench. Commits against ``hrst_n`` have no run.

The ``status_req_s`` survivor of release 1.4 (``pfs_config_cdc.sv:160``, without reset) is not caught by the new
parts, and its reason of release 1.4 was wrong. The mutant's pulse differs only from the fall of ``srst_local_n`` to
the next sclk edge, at which ``enabled``, whose settle count is reset, clears it. The fold's count of waiting requests
is held in reset by the same ``srst_local_n`` in that time, so the mutant drops the request as the design does. With
it every run of the bench passes at 16 channels.

Bench
~~~~~

Every run passes at 16 channels in the sign-off (``signoff run signoff/pfs.toml --only design,bench``, 16 of 16 items,
``rtl_simulation_s=12.465``, ``bench_cycles=44957``, with other jobs on the machine), and ``make bench-8`` and
``make bench-slow`` pass. The changed runs at 16 channels and 10.0 ns take the simulated time below, and the wall time
of a Verilator build of the bench in the build folder, the median of three runs with other jobs on the machine:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.4
     - release 1.5
     - wall time, 1.4 and 1.5
   * - ``hrst``
     - 610 us
     - 926 us
     - 0.86 s, 1.44 s
   * - ``phase_edge``
     - 566 us
     - 661 us
     - 0.82 s, 0.96 s
   * - ``srst``
     - 548 us
     - 549 us
     - 0.99 s, 0.80 s
   * - ``status`` then ``clamp``
     - 1,888 us
     - 1,896 us
     - 3.10 s, 2.77 s

The twelve runs of that build took 11.7 s before the changes and 11.6 s after, one pass each, so the added 0.7 s lies
within the noise of the machine.

Findings
~~~~~~~~

- The specification said that ``host_in_ready`` is low during a reset of the sample domain. It falls only at the
  second hclk edge after ``srst_n``, which the bench had allowed without a word in the documents.
- Coverage of the block offsets in ``hrst`` rests on the probe: the bench cannot see where a block enters the FFT,
  and takes the pair cycles of its model in its place.
- With no reset, ``parity`` starts unknown in a four-state simulation and every run of the bench fails, while
  ``make xcheck`` passes, because no sample enters in its runs.

Release 1.6
-----------

The sign-off's mutant check ran on the patched copy of the RTL, with the bench of ``eco/lost_flag_bench.patch`` and
``eco/hrst_commit_bench.patch``, in a partial run (``signoff run signoff/pfs-eco.toml --only mutants``, 1,018 s on
the bench before its patches, and again with them). Both gave 28 of 30 over all modules and 19 of 20 in control
logic. The draw put no mutant in the flag's logic, so the flag has no survivor to answer, and its four faults stand
in for mutants there (``lost_flag_never_cleared``, ``lost_flag_kept_through_hrst``, ``lost_flag_at_fifteen`` and
``commit_flags_reset_by_hrst``, each caught by the run named in ``signoff/pfs-eco.toml``). The survivors are release
1.5's three, with their reasons: ``take_x`` inverted in the detector, ``status_req_s`` without reset and stage 0's
``position[1]`` inverted.

Survivors of release 1.5 settled by proof
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two of the three survivors that release 1.5 answered by argument now have proofs, which ``make proofs`` runs in
``make signoff``. Each proof must pass and each spoiled copy must fail on the compared outputs, so an undecided proof
fails the target. The third has a comparison at the ports.

``u_sclear_sync.sync_out`` without reset is proved on a miter of the synchronizer and its copy without the reset
branch (``tests/proofs/sclear_sync.sby``). Each side drives its own copy of the hclk readers of ``sclear_h``
(``pfs_config_cdc``, the profile FIFO and ``pfs_profile_tx``), and the reset synchronizers are shared. Both clocks,
both resets and the readers' other inputs are free, with ``test_mode`` and ``scan_en`` low. Registers start at zero
except the mutated one, which starts free. The invariant holds the readers' registers equal and lets the two
synchronizer outputs differ only while ``hrst_local_n`` is low. The proof assumes that the mutant loads its first
stage at every hclk edge, during the reset too, which is what a lost reset branch does.

V bit 31 changes ``d_v`` only for a shifted V from 2^31 to 2^31 + 2^23 at ``DET_SHIFT`` 0. A lemma, proved with the
detector's own partial products, shows that two vectors shorter than 27,453 give a cross product below 2^30
(``tests/proofs/detect_v.sby``). With it the miter of the V register and the mutant's passes. The lemma fails when
only each part is bounded by 27,453, so the bound that matters is the length of a vector, and that bound still rests
on the reasoning of Vanilla-PFS specification, section Widths.

``parity`` without reset has no proof, because the miter would need the memories and an invariant that relates two
lane pipelines running one cycle apart. ``make parity-phase`` runs every run of the bench on the RTL and on a copy
whose parity leaves reset at 1, the phase that the mutant takes after a reset of odd length, and compares a signature
of ``host_in_ready`` and the outbound stream taken at every falling edge of either clock. All twelve runs gave the
same signature, and the spoiled copy ``rtl_hold_lost.sed`` differed in eleven. It does not mix the two phases over
several sample-domain resets in one run.

.. list-table::
   :header-rows: 1

   * - check
     - engine
     - result
     - time
   * - sclk-reset synchronizer
     - smtbmc with yices, k-induction of depth 8, both clocks modelled
     - pass
     - 2 s
   * - spoiled: output held through the reset
     - bounded check
     - fails at step 15
     - 3 s
   * - cross product lemma
     - smtbmc with z3
     - pass
     - 15 s
   * - lemma with each part bounded only
     - smtbmc with z3
     - fails
     - under 1 s
   * - V bit 31
     - smtbmc with z3, k-induction of depth 8
     - pass
     - 36 s
   * - spoiled: bit 23 stuck
     - bounded check
     - fails at step 6
     - 36 s
   * - parity phase, 12 runs
     - Verilator, both copies
     - same outputs
     - 30 min 36 s, mostly the two builds

The proofs model the clock gate cell as its latch and AND gate, not by the kit's model.

Release 1.7
-----------

Release 1.7 takes release 1.6's flag into ``rtl/`` and replaces the status request toggle by a Gray count
(``runs/reset-requests-1.rst``). The sign-off's mutant check with the default seed, in a partial run on the bench
before ``reset_requests`` gained its later cases (``signoff run signoff/pfs.toml --only mutants``, 1,164 s), gave 28 of
30 over all modules and 19 of 20 in control logic, with release 1.5's three survivors and their reasons: ``take_x``
inverted in the detector, ``status_req_s`` without reset (now ``pfs_config_cdc.sv:182``) and stage 0's
``position[1]`` inverted in the FFT. The ``status_req_s`` reason of release 1.5 still holds with the count: the
disabled crossing clears the pulse at the first sclk edge after the reset, and the fold's waiting count is held in
reset until then. The draw put no mutant in the new count's logic or in the flag's, and the four faults of the
count (``status_parity_only``, ``status_taken_kept``, ``status_count_kept_by_sclear``, ``status_gray_bit3``) and the
three of the flag stand in for mutants there, each caught by the run that ``signoff/pfs.toml`` names.

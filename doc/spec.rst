Vanilla-PFS specification
=========================

Vanilla-PFS is the spectral processing block of the pulsar back-end chip. It receives complex baseband from the
front-end block, one sample of 8-bit I and Q per sclk cycle with the X and Y polarizations interleaved. sclk runs at
100 MHz, and the same die also serves a product with sclk at 78.125 MHz. A 4-tap polyphase filter bank and a
streaming FFT split each polarization into ``C`` channels (at 16 channels 3.125 MHz wide, or 2.44 MHz at 78.125 MHz),
a detector forms Stokes I, Q, U and V for each channel, and the fold adds them into accumulators addressed by channel
and by a phase bin that a pulsar phase predictor selects once per spectrum. Each sub-integration leaves as one profile
packet on the host link, which also carries the configuration.

``C`` is the parameter ``CHANNELS``, planned at 16 and allowed to be 8. The block has ``BINS = 1024 / C`` phase bins
and the same throughput at either value. The ports, registers, packets and arithmetic are defined in the document
Vanilla-PFS interface. This document gives the design behind them, its widths, timing, clocking and floorplan. The
block is built on sky130hd with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros as one flat level, ``pfs``. Every
latency is counted in cycles and is the same in both products, and a figure in time or frequency that follows from
the sclk period is given for both.

The plan estimated about 36,000 cells at 16 channels, the top of the range. The measured size there is 28,261
synthesized cells, and 40,342 once placed with taps, buffers and antenna diodes (release 1.1, commit ``a7bfb20``).
The synthesized count is lower because the tap store and the delay lines are flip-flop words behind clock gates,
with no enable multiplexers, and because the filter-bank and FFT saturations that the number ranges make unreachable
are left out. The read multiplexers of the addressed stores add about 2,200 cells to release 1.0's 26,015. The limit
of 72,000 cells is a ceiling on the synthesized count, set at twice the estimate because synthesis settings alone
move the count by half. Release 1.2 adds the clamp flags of the profile header to the release 1.1 layout as a functional
ECO: 12 flip-flops, 29 gates and 34 buffers, 75 cells in all. Synthesis of the release 1.2 RTL gives 28,300 cells,
and the layout holds 40,417 placed cells (run record Release 1.2 sign-off). Release 1.3 synthesizes the same function,
with the gates of the macros' ``clk0`` and of the predictor's model groups added, for sclk at 10.0 ns with 1.0 ns of
setup margin kept for the layout, which gives 31,194 cells (run record Release 1.3 sign-off).

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - sample input
     - ``pfs_sample_in``
     - registers the bus at the pins, forms X and Y pairs, inserts zero pairs, times the PPS strobe
   * - filter bank
     - ``pfs_pfb``
     - 4-tap polyphase filter with ``4C`` fixed coefficients, tap store of ``3C`` samples per polarization in
       addressed flip-flop words
   * - FFT
     - ``pfs_fft``
     - radix-2^2 single-path delay feedback FFT of ``C`` points on the interleaved stream (all delays doubled), a
       configured right shift and saturation per stage
   * - detector
     - ``pfs_detect``
     - Stokes values from the X and Y values of one channel, right shift and saturation to 24 bits, with a clamp bit
       for each value
   * - predictor
     - ``pfs_predict``
     - phase polynomial stepped once per spectrum by three 64-bit forward-difference adds, bin of each channel from
       its dispersion offset
   * - fold
     - ``pfs_fold``, ``pfs_fold_lane`` (four)
     - sub-integration control, dispatch of Stokes vectors, read-modify-write of the accumulators, clamp flags, dump
       and clear
   * - host inbound
     - ``pfs_host_rx``
     - packet parser and the register file in the hclk domain
   * - configuration crossing
     - ``pfs_config_cdc``
     - copies the register file into sclk registers by a synchronized request and acknowledge
   * - profile crossing
     - ``pfs_async_fifo``
     - Gray-pointer FIFO of 16 profile words from sclk to hclk
   * - host outbound
     - ``pfs_profile_tx``
     - profile and status packets on the outbound stream
   * - delay stores
     - ``pfs_delay_store``
     - addressed flip-flop stores of the filter bank's taps and of the FFT's delay lines
   * - wrappers
     - ``pfs_sram``, ``pfs_clock_gate``, ``pfs_sync``, ``pfs_reset_sync``
     - the macro, the integrated clock gate ``sky130_fd_sc_hd__sdlclkp``, the two-flop synchronizer and the reset
       synchronizer

With one sample per sclk cycle, each polarization runs at 50 MS/s (39.0625 MS/s at 78.125 MHz). A spectrum of both
takes ``2C`` cycles, 320 ns at 16 channels and 160 ns at 8 (409.6 ns and 204.8 ns at 78.125 MHz). A valid bit travels
with the data through the filter bank, the FFT and the detector. Each stage advances its delay lines and counters on
the valid at its own input, through a clock gate rather than an enable multiplexer. One enable for all stages would
push the empty slot held between two stages into a delay line and swap X and Y in all later spectra.

The filter bank's tap store and the delay line of each FFT stage are addressed stores of flip-flop words, so that a
sample clocks only the words that it writes. A store that delays by ``D`` samples has an output register and ``D - 1``
words, which a counter of the valid samples writes in turn. At each valid sample the output register takes the word at
the counter's address, and the same edge writes the new sample there, so the register holds the sample from ``D``
samples before. Each word address has its own clock gate, enabled by the valid while the counter is at that address.
The filter bank's taps 1 to 3 are three chained lines with ``D = 2C``, each written with the output of the line
before, and they share their gates. FFT stage ``i`` has one line with ``D = C / 2^i``. A line of two samples stays a
pair of registers behind the stage's gate. The read is a multiplexer from the words into the output register, so the
filter's multipliers and the butterfly adders still start at a register. None of the words has a reset, and a tap
reads zero until as many whole blocks have passed since reset as it reaches back. At 16 channels the stores have 56
word gates (31 in the filter bank, 15, 7 and 3 in the FFT), and at 8 channels 25.

The sample input holds an X sample until a Y sample arrives and forwards only complete pairs. An X sample therefore
always occupies an X slot of the stream. After a lost Y the next X finds an X already held, and the older one is
discarded (the input X0 Y0 X1 X2 Y2 gives the pairs X0 Y0 and X2 Y2). A Y with no X held is discarded as well. Each
discarded sample and each cycle without a sample counts as a missing sample time, and each two missing sample times
insert one pair of zero samples. The stream thus keeps one pair for every two sclk cycles, whatever the input does.
Spectrum ``n`` always covers the same stretch of sclk time, and the predictor, which steps once per spectrum, stays
tied to sky time. The order of these steps within a cycle is given in Vanilla-PFS interface, section Sample input.

Because a zero pair can complete in the cycle before a real pair, two pairs can arrive one cycle apart, while the
filter bank takes one sample per cycle. A one-pair buffer ahead of the filter bank absorbs this. Over any stretch the
rules give at most one pair more than half the cycles, and one pair of buffering is enough.

The FFT delivers its outputs in bit-reversed order. The channel slot that travels with the data, the dispersion
offsets and the accumulator address all use that order, and nothing is reordered. At ``C = 8`` the FFT has one
radix-2^2 stage pair followed by one radix-2 stage, because three butterfly stages cannot all be paired.

Sub-integrations
----------------

A sub-integration folds ``SUBINT_LEN`` consecutive spectra. The fold then drains for four cycles and dumps the
accumulators. Spectra that arrive during the dump are counted but not folded, and the predictor steps through them.

The scale set (``FFT_SHIFT``, ``DET_SHIFT`` and ``SUBINT_LEN``) changes only between sub-integrations, and each stage
applies one scale to all spectra of a profile. The sub-integration control in ``pfs_fold`` makes its decisions where a
block enters the FFT. To start a sub-integration it loads the waiting scale set at that point and marks the block that
enters two blocks later as the first of the sub-integration. For the first start after an arm with a load count of 0
or 1, the decision is made where spectrum 0 enters the FFT, and the mark falls on spectrum 0 or 1. The marks travel
with the blocks through the FFT, the detector and the fold, and the blocks in between are not folded. A delay-feedback
stage still holds part of the previous block while the next one enters, and the two-block distance keeps any block
that met both scales out of the profile. The fold must be idle when the first block reaches it, unless an ``hrst_n``
abort came between the mark and the block, which is then not folded. The control therefore decides the first start
after an arm only when the clear after a reset ends within one block, and otherwise waits for the clear to end and
marks the block two blocks later.

A 48-bit spectrum counter in the sclk domain counts the spectra, and the first PPS after an arm zeroes it. Spectrum 0
is the first block formed after that PPS. A commit copies the register file into the sclk domain through
``pfs_config_cdc``, and ``host_in_ready`` stays low until the copy is acknowledged. The phase model of a commit
(``PHASE``, the three differences and the offsets) waits until the spectrum counter reaches the commit's load count.
The host thereby chooses the spectrum at which it takes effect, however long the dumps take. A phase model that is
waiting is kept, and a further commit that loads a phase model is rejected and reported in the status packet. A load
count that has already passed is rejected as well.

While the block is armed and waits for its PPS, the arm's load count counts from the coming spectrum 0 and is not
checked against the counter, and the arm's phase model waits, so that another commit that loads a phase model is
rejected. An arm commit with load count 0 thus puts its phase model in force at spectrum 0. The scale set
of an arm commit loads when the arm reaches the sclk domain.

Widths
------

Filter bank
~~~~~~~~~~~

The ``4C`` coefficients are 12-bit signed values scaled so that the largest is 2047. Output ``n`` of a block sums four
products of a coefficient and an 8-bit sample, and its magnitude is at most 128 times the sum of the absolute values
of the four coefficients that meet there. That sum is largest at the centre of the block.

.. list-table::
   :header-rows: 1

   * - channels
     - largest sum of four coefficient magnitudes
     - product sum at most
     - after the shift of 8, at most

   * - 16
     - 2,426
     - 310,528
     - 1,213
   * - 8
     - 2,419
     - 309,632
     - 1,210

The sums are taken from the coefficient formula in double precision. The product sum needs 20 bits, and the shift of 8
brings it back to 12 bits, with a DC gain of about 2,050 / 256 = 8. The output stays within 1,213 in magnitude. The
12-bit range of plus or minus 2,048 is therefore not saturated by any input, while 11 bits would not hold it.

FFT
~~~

The FFT works on 16-bit words, and its input is the filter output sign-extended. A butterfly stage can double a part,
and a twiddle product can raise a part by up to sqrt(2), since the part becomes a combination of both parts of a
vector of the same length. There are ``log2(C)`` stages and one twiddle product at either channel count. With no shift
the largest part is therefore 1,213 x 16 x sqrt(2) = 27,447 at 16 channels and 1,210 x 8 x sqrt(2) = 13,690 at 8, and
both fit 16 bits. A full-range 12-bit input would give 46,341 at 16 channels and need one shift, but the filter bank
cannot produce it.

``FFT_SHIFT = 0`` is therefore the normal setting, and the stage saturation does not act on any input. Each set bit
halves one stage's output, which lowers the Stokes values by a factor of four at the cost of a bit of precision.

Detector
~~~~~~~~

A square or product of two 16-bit parts is at most 2^30. Stokes I and U reach 2^32 when all four parts are -32,768, so
the full-precision values need 34 bits signed (Q needs 33). They are delivered to the fold as 24-bit values after the
right shift ``DET_SHIFT``, with saturation. Because the FFT parts stay within 27,447 (13,690 at 8 channels), a
full-precision value stays below 3.02 x 10^9 (7.5 x 10^8), and a ``DET_SHIFT`` of 9 or more (7 or more at 8 channels)
keeps each single value clear of saturation.

A value that the shift leaves outside 24 bits is clamped, and the detector registers a clamp bit for each parameter
(``d_clamp``) beside the four values. The profile header reports the clamps of the folded vectors, so the host can see
that ``DET_SHIFT`` was too small for the signal. Stokes I is never negative, so it is clamped only at the upper bound,
and Q, U and V at either bound.

Accumulators
~~~~~~~~~~~~

An accumulator word is 32 bits signed, with saturation. A delivered value is at most 2^23 in magnitude, so 2^31 / 2^23
= 256 full-scale updates fill a word. A word is updated at most once per spectrum, and a sub-integration holds up to
2^24 - 1 spectra (5.37 s at 16 channels and 2.68 s at 8, or 6.87 s and 3.44 s at 78.125 MHz). The host must therefore
choose ``DET_SHIFT`` for the expected signal level.

A sum that does not fit 32 bits is clamped to the nearer bound, and the profile header reports it for each parameter.
A fold flag without a detector flag shows that single values were in range but the sub-integration put too many of
them into one word, so ``DET_SHIFT`` was too small for that ``SUBINT_LEN``. The host can then raise ``DET_SHIFT`` or
shorten ``SUBINT_LEN`` in the next scale set. A word of I starts at zero and only grows, so it is clamped only at the
upper bound.

For noise of rms ``s`` counts in each of I and Q at the sample bus, the mean full-precision Stokes I of one channel is
``4 s^2 S / 2^16``, divided by four for each bit set in ``FFT_SHIFT``, where ``S`` is the sum of the squared
coefficients (54,034,096 at 16 channels and 27,271,752 at 8). That is 3,298 ``s^2`` at 16 channels and 1,665 ``s^2``
at 8. If ``N`` is the largest number of spectra that one word takes in a sub-integration, the host chooses the
smallest ``DET_SHIFT`` for which ``N`` times the mean, shifted right by ``DET_SHIFT``, is at most 2^29. This leaves a
factor of four for the pulse and for interference. ``N`` is about ``SUBINT_LEN / BINS`` when a sub-integration spans
many pulse periods and reaches ``SUBINT_LEN`` when the phase hardly moves. ``DET_SHIFT`` must then be 6 higher at 16
channels and 7 higher at 8. A second holds more spectra with sclk at 100 MHz, so a one-second sub-integration takes a
setting one higher than at 78.125 MHz.

.. list-table:: ``DET_SHIFT`` at 16 channels, ``FFT_SHIFT = 0``
   :header-rows: 1

   * - input rms (counts)
     - longest sub-integration, ``N = 2^18``
     - one second at 100 MHz, ``N = 48,828``
     - one second at 78.125 MHz, ``N = 38,147``
   * - 4
     - 5
     - 3
     - 2
   * - 8
     - 7
     - 5
     - 4
   * - 16
     - 9
     - 7
     - 6
   * - 32
     - 11
     - 9
     - 8

Each doubling of the input level adds 2. At 8 channels the longest sub-integration needs 2 less and a one-second
sub-integration 1 less, in either product. At these settings the mean delivered value is about 1,650 for the longest
sub-integration, and for one second about 6,600 at 100 MHz and 13,000 at 78.125 MHz, far above its least significant
bit.

Predictor
---------

The phase is held in turns as an unsigned 0.64 fixed-point value, modulo one turn. The three forward differences are
signed 64-bit values, each with its own binary point, and each is shifted into the value above it once per spectrum.
For a spin frequency ``f`` and a spectrum period ``T``, the first difference is close to ``f T``, the second to
``f' T^2`` and the third to ``f'' T^3``.

.. list-table::
   :header-rows: 1

   * - value
     - weight (turn)
     - range
     - step
   * - ``PHASE``
     - 2^-64
     - one turn
     - 5.4e-20 turn
   * - ``DIFF1``
     - 2^-72
     - 2^-9 / ``T`` Hz
     - 2^-72 / ``T`` Hz
   * - ``DIFF2``
     - 2^-96
     - 2^-33 / ``T^2`` Hz/s
     - 2^-96 / ``T^2`` Hz/s
   * - ``DIFF3``
     - 2^-128
     - 2^-65 / ``T^3`` Hz/s^2
     - 2^-128 / ``T^3`` Hz/s^2
   * - ``OFFSET[p]``
     - 2^-32
     - one turn
     - 2.3e-10 turn

.. list-table:: Ranges and steps of the differences
   :header-rows: 1

   * - ``T``
     - ``DIFF1`` range
     - ``DIFF1`` step
     - ``DIFF2`` range
     - ``DIFF2`` step
     - ``DIFF3`` range
     - ``DIFF3`` step
   * - 320 ns (16 channels, 100 MHz)
     - 6,104 Hz
     - 6.6e-16 Hz
     - 1,137 Hz/s
     - 1.2e-16 Hz/s
     - 0.827 Hz/s^2
     - 9.0e-20 Hz/s^2
   * - 160 ns (8 channels, 100 MHz)
     - 12,207 Hz
     - 1.3e-15 Hz
     - 4,547 Hz/s
     - 4.9e-16 Hz/s
     - 6.62 Hz/s^2
     - 7.2e-19 Hz/s^2
   * - 409.6 ns (16 channels, 78.125 MHz)
     - 4,768 Hz
     - 5.2e-16 Hz
     - 694 Hz/s
     - 7.5e-17 Hz/s
     - 0.394 Hz/s^2
     - 4.3e-20 Hz/s^2
   * - 204.8 ns (8 channels, 78.125 MHz)
     - 9,537 Hz
     - 1.0e-15 Hz
     - 2,776 Hz/s
     - 3.0e-16 Hz/s
     - 3.16 Hz/s^2
     - 3.4e-19 Hz/s^2

The ranges of the differences are signed (plus or minus the figure shown). They cover the spin frequencies of all
known pulsars, and the accelerations of binary pulsars, with wide margins.

Each shifted add truncates, and so loses less than one step of the value it adds into: 2^-64 turn in the phase, 2^-72
in the first difference and 2^-96 in the second. The loss in the second difference grows by less than 2^-96 per
spectrum, the first difference sums it, and the phase sums the first difference. After ``n`` spectra the stepped phase
therefore lies at or below the exact polynomial of the loaded registers, by less than

``B(n) = n 2^-64 + n (n - 1) / 2 x 2^-72 + n (n - 1) (n - 2) / 6 x 2^-96`` turn.

.. list-table::
   :header-rows: 1

   * - span
     - spectra, 16 channels
     - bound, 16 channels
     - spectra, 8 channels
     - bound, 8 channels
   * - longest sub-integration
     - 16,777,215
     - 3.97e-8 turn, 2.5e-6 bin
     - 16,777,215
     - 3.97e-8 turn, 5.1e-6 bin
   * - one second at 100 MHz
     - 3,125,000
     - 1.1e-9 turn, 7.0e-8 bin
     - 6,250,000
     - 4.6e-9 turn, 6.0e-7 bin
   * - one second at 78.125 MHz
     - 2,441,406
     - 6.6e-10 turn, 4.2e-8 bin
     - 4,882,812
     - 2.8e-9 turn, 3.5e-7 bin

The middle term dominates. Over one second with sclk at 100 MHz the bound is 4.7 steps of 2^-32 turn at 16 channels
and 20.0 at 8, and at 78.125 MHz it is 2.8 and 11.9. A bin can differ from exact evaluation only for a phase that
close to a bin edge. The host's rounding of its polynomial to the register steps adds less than 1e-14 turn over any of
these spans. The model's one-second predictor test runs at both channel counts and both sclk frequencies. It measures
the error against exact evaluation and holds it to this bound with the host's rounding added.

Fold
----

Each Stokes parameter has one macro pair. The accumulator address ``a = bin x C + p`` has 10 bits. Words 512 to 1023
are in the macro of row 1 and words 0 to 511 in the macro of row 2, and the top address bit selects the macro. The fold
uses only port 0, for read and write. Port 1 is tied off (``csb1`` high, ``addr1`` low).

The macro's view puts all of its internal power on its two clock pins, whether the macro is selected or not, so each
clock pin has a gate of its own. The gate of ``clk0`` opens in the cycles in which port 0 is selected, for a read, a
write-back, a dump or a clear, and its enable comes from the same registers as the select. A read completes on the
falling edge of its own cycle, and the read data then holds until the next access. The gate of ``clk1`` opens only
while the fold clears the memory after reset, which keeps port 1's select register at the tied value and its clock pin
timed. In the workload a macro is selected in about a fifth of the cycles.

.. list-table::
   :header-rows: 1

   * - edge
     - action
   * - E0
     - Stokes vector and ``{bin, channel}`` registered at the detector output, on an even cycle
   * - E1
     - each macro samples the read address on port 0, driven directly from the E0 register, and each lane registers
       its own Stokes value
   * - E2
     - read data, launched after the falling edge, registered within 150 um of the macro's ``dout0`` pins
   * - E3
     - 32-bit saturating sum registered, in one cycle, and the lane's clamp taken into the fold's flags
   * - E4
     - the macro samples the write-back on port 0, from the lane's copy of the address

A macro must never see a read and a write-back in the same cycle. The E0 register therefore loads only on even cycles
of a free-running parity. Reads then fall on odd cycles and write-backs on even ones. A vector completed on an odd
cycle waits one cycle in a holding register ahead of E0. As vectors come at most one per two cycles, one holding
register is enough and the wait does not grow. No forwarding is needed, because a word is next updated a spectrum
later, at least ``2C`` = 16 cycles on and long after its write-back at E4. An RTL assertion checks that no read meets
an address whose write-back is pending.

The macro's read data leaves half a cycle for wire and setup. After the clock to output from the typical view with a
10% derate, the setup uncertainty and the skew, 5.0 - 0.53 x 1.1 - 0.4 - 0.6 = 3.4 ns remain with sclk at 10.0 ns
(4.8 ns at 12.8 ns), and ``dout0`` may drive at most 27.6 fF. The read register is therefore placed within 150 um of
its pin. These figures rest on the macro's typical-only view and are estimates. The same view limits the transition on
the address and mask pins to 0.04 ns, which no cell of the kit meets. The flow reads a copy of the view without that
limit, made at run time, and the constraints hold those pins to 0.5 ns with that reason.

After a reset the fold writes zero to all 512 words of each macro, in 512 cycles, before the first sub-integration
starts, because the macro contents are undefined at power-up and after a reset that cut a dump.

The fold keeps two sets of clamp flags for header word 3 (Vanilla-PFS interface, section Outbound packets),
``fold_clamped`` and ``det_clamped``, with bit ``s`` for Stokes parameter ``s``. Each lane signals ``clamped`` in the E3
cycle of a fold update, and never for a dump read or a clear, when the 33-bit sum of the read word and its Stokes
value does not fit 32 bits. The flags are cleared in the cycle
in which the first vector of a sub-integration reaches the idle fold (``fold_start``), and in every cycle they take in
the lanes' clamps and, for a vector that is folded, its ``d_clamp`` bits:

``fold_clamped <= (fold_start ? 0 : fold_clamped) | lane_clamped``

``det_clamped <= (fold_start ? 0 : det_clamped) | (fold_vector ? d_clamp : 0)``

In the cycle of the clear the flags take the first vector's own detector clamps, so nothing from before the start
reaches the header. The last folded vector registers its sum at E3 within the four drain cycles, and header word 3 is
issued at least four cycles after the last E3, so every flag of the sub-integration is in place when the header reads it. No
vector is folded during the dump, and the flags hold until the next start.

.. list-table:: Clamp registers
   :header-rows: 1

   * - register
     - module
     - bits
     - clock
     - reset
     - content
   * - ``d_clamp``
     - ``pfs_detect``
     - 4
     - ``sclk``, ungated
     - none, like ``d_i`` to ``d_v``
     - detector clamps of the vector delivered in the same cycle
   * - ``fold_clamped``
     - ``pfs_fold``
     - 4
     - ``sclk``, ungated
     - sclk-domain reset
     - an accumulator update of the sub-integration was clamped
   * - ``det_clamped``
     - ``pfs_fold``
     - 4
     - ``sclk``, ungated
     - sclk-domain reset
     - a folded vector of the sub-integration was clamped in the detector

A reset of the sclk domain clears the flags. A reset of the hclk domain, seen as the synchronous clear, aborts the
sub-integration but does not clear them, and vectors still in the lanes can set fold flags during the abort. The
first vector of the next sub-integration clears them before any header reads them, so an aborted sub-integration
leaves nothing in the next header.

Dump
----

The dump reads each word on port 0 and writes zero to it a cycle later. It follows the profile's word order, word
``a`` of parameters I, Q, U and V in turn, and four macros take turns. The words pass through the profile FIFO to the
hclk domain, where the transmitter sends one word per hclk cycle. A profile packet has 4,104 words (7 header words,
4,096 accumulator words and the trailer). With ``host_out_ready`` held high the dump takes 4,104 x 20 ns = 82.1 us.
The limit is 100 us per sub-integration. The drain and the blocks that pass before the next sub-integration starts add
about 1.6 us at 16 channels with sclk at 100 MHz (about 2 us at 78.125 MHz), which leaves about 16 us in each profile
for ``host_out_ready`` to be low.

The Gray-pointer round trip (a two-flop synchronizer each way and a register on each side) is about 120 ns with sclk
at 100 MHz, or six words at the hclk rate, and about 130 ns or seven words at 78.125 MHz. The FIFO holds 16 words,
more than twice that, and the transmitter does not wait for a pointer. With four words the round trip and the dump's
read pipeline would pace the dump at about 40 ns a word (45 ns at 78.125 MHz).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - skew
     - insertion delay
   * - ``sclk``
     - 10.0 ns (100 MHz)
     - 0.4 ns
     - 50 ps
     - 0.6 ns
     - 3.5 ns at most
   * - ``hclk``
     - 20 ns (50 MHz)
     - 0.6 ns
     - 50 ps
     -
     -
   * - both, shift mode
     - 50 ns (20 MHz)
     - 0.4 ns (sclk), 0.6 ns (hclk)
     - 50 ps
     -
     -

The same die also serves the 78.125 MHz product, with sclk at 12.8 ns. Every setup check at 10.0 ns covers that period
too, and hold does not depend on the period.

sclk and hclk are asynchronous. The sample bus has an input delay of 5.1 ns of sclk, and the host link an input delay
of 9 ns and an output delay of 10 ns of hclk. Setup is checked at ss_100C_1v60, hold at ff_n40C_1v95 and at ss, and
power at tt_025C_1v80, with 5% on-chip variation on cells and nets and 10% on the macros, whose view is typical only.

sclk enters at the inner corner of the L, which lies near the middle of its sinks, and must reach the macros across
the L within the insertion delay. hclk enters on the right edge next to the host logic.

.. list-table::
   :header-rows: 1

   * - clock gate ahead of
     - enabled by
   * - filter-bank counters and tap registers
     - a valid sample at the filter bank's input
   * - counters and output registers of each FFT stage
     - a valid sample at that stage's input
   * - each word address of the tap store and of the FFT delay lines
     - a valid sample at the store's input while its write counter is at that address
   * - ``clk0`` of each memory macro
     - a select of port 0
   * - ``clk1`` of each memory macro
     - the clear of the memory after reset
   * - predictor registers
     - the step, once per spectrum
   * - the predictor's waiting and active phase models, one gate for each group of at most about 160 flip-flops
     - the copy of a commit, and the load of the waiting model
   * - configuration registers, in both domains
     - a register write or a copy
   * - profile FIFO storage
     - a write into the FIFO

All gates are instances of ``pfs_clock_gate``, and ``scan_en`` opens them while the scan chains shift. The detector's output register,
its clamp bits included, and the fold's clamp flags are clocked by the ungated sclk.

Both trees are built in two parts. Before the tree is built, every sink of a clock port's net becomes a clock unit of
two stages. A gate's flip-flops are split by place into groups of at most 64 within 250 um (half the perimeter of
their bounding box), and each group gets a copy of the gate, with the same clock, enable and test pin, at the group's
mean place. The ungated flip-flops are grouped the same way behind a ``clkbuf_16`` head. Below each copy or head,
``clkbuf_16`` drivers each drive at most 24 flip-flops within 150 um, which keeps the clock slew at the flip-flops
inside the 150 ps that sign-off allows at tt_025C_1v80. A macro's gate stays among the logic of its enable, and a
``clkbuf_16`` beside it drives the long wire to the macro's clock pin. The tree builder then builds only the port
nets down to the units, with a skew aim of 0.3 ns and a slew aim of 0.3 ns at ss_100C_1v60 at the units' inputs,
which restore the edge. Every unit adds the same two stages, so a unit's place, not the spread of its flip-flops or
a gate's fan-out, sets when the tree must reach it. The drivers and the macros' buffers are the leaf buffers of
product rule 1: the nets above them are clock trunks, and the nets from them to the flip-flops and macro pins are leaf
nets. A copy of a gate is the same gate to every check. The sign-off's equivalence check proves it as a clock
enable, and the project's capture test compares each copy's edges with those of the gate it copies.

Each crossing between the domains is one of four kinds: the configuration copy (request and acknowledge through
``pfs_sync``, data taken under the synchronized request), the status requests (a Gray count through ``pfs_sync``,
compared with the count already passed on), the profile FIFO (Gray pointers through ``pfs_sync``, words taken under
the pointers) and the reset synchronizers. Each crossing path is bounded by a maximum delay of one sclk
period, 10.0 ns, that ignores clock latency, and its hold check is removed. The reason is that such a path ends at a
synchronizer's first flop or at a register that a synchronized request or pointer qualifies, where only its delay
matters. The profile FIFO's write-pointer Gray bits into hclk are bounded more tightly, to 5.0 ns or half an sclk
period. The pointer can step on consecutive sclk cycles, and the tighter bound keeps two bits that change on
consecutive steps from reaching the first synchronizer stage out of order. There are no clock groups and no blanket
false paths.

``srst_n`` belongs to sclk and ``hrst_n`` to hclk. Both are active low. Each reset is asserted asynchronously and
released through ``pfs_reset_sync`` in its own domain only. The other domain receives it through ``pfs_sync`` as a
synchronous clear, held until the reset has ended. An asynchronous clear of logic that the other clock still runs
could end close to one of its edges, and some bits of a pointer or state register would then leave the clear a cycle
before the others. A reset must last at least two cycles of its own clock. The hclk domain takes the sclk reset from
the output of the sclk domain's reset synchronizer (``srst_local_n``), not from ``srst_n``. That output is asserted
with ``srst_n`` and released at the second sclk edge after ``srst_n`` rises, so it lasts at least 30 ns with sclk at
10.0 ns (38.4 ns at 12.8 ns). This is longer than one hclk period plus its uncertainty, and the hclk domain samples
even the shortest ``srst_n`` pulse at least once. ``test_mode`` passes both resets straight through the synchronizers
to the flip-flops, for the tester to control.

Either reset holds both sides of the profile FIFO and of the configuration request. No port accepts a transfer while
its own domain is in reset. After ``srst_n`` falls, ``host_in_ready`` falls at the second rising edge of ``hclk``,
and a status request or commit taken before then is dropped or undone by the reset (Vanilla-PFS interface, sections
Resets and Ordering). The outcome of each reset alone is defined in Vanilla-PFS interface, section Resets.
A reset of the sclk domain restarts the spectrum counter and leaves the predictor unarmed, and the register file's
scale set is copied again when it ends. A reset of the hclk domain, seen in the sclk domain, aborts any
sub-integration or dump, clears all accumulator words and starts a new sub-integration after the clear, because the
host side that would have received the rest of the profile has restarted. The first outbound word after it is a packet
header.

After either reset the sample side keeps its end of the configuration copy and of the status requests disabled
until the reset's clear has ended and 15 more sclk cycles have passed. Over that settle time the host side's clear
after a short ``srst_n`` reaches the sample side: the host side applies it at most 90.6 ns after ``srst_local_n``
falls, counting the crossing's 10.0 ns, a late first stage and the edge that applies it, and it reaches the sample
side's compare 110 ns after the sample side leaves reset at 10.0 ns (113 ns at 12.8 ns), inside the settle time of
150 ns (192 ns). No request can be taken in that time, because ``host_in_ready`` stays low from the second hclk edge
of an ``srst_n`` until the scale set's copy is acknowledged.

The host side counts status requests in a 4-bit Gray count, cleared by ``hrst_n`` and by the synchronized sclk reset,
and the sample side passes one request to the fold in each enabled cycle in which the synchronized count differs from
its own count of requests passed, which the disabled crossing holds at 0. So requests taken while the sample side
settles after an ``hrst_n`` are kept as a count and passed on once it is enabled (in releases 1.5 and 1.6 a toggle
kept only their parity). The count steps at most once per hclk cycle, 20 ns apart, so with the crossing's 10.0 ns
bound every sample is a value that the count held. From the host domain leaving reset to the sample side being
enabled is at most 253.2 ns at 12.8 ns (the crossing, three sclk cycles of synchronizer and the 15-cycle settle),
which holds 12 hclk edges. The first two come before ``host_in_ready`` rises, so at most 10 requests wait, and the
sample side then passes one per sclk cycle, faster than the host side can add one per hclk cycle. The count never
wraps, and a simulation assertion holds the requests taken but not passed to at most 12 (10 and two in the
synchronizer), against unbounded copies of both counts. The count passes one stage more than the sample side's
clear, and the clear reaches its first stage no later than the count's bits (below), so the clear blocks the compare
before a mixed sample of the cleared count can reach it, even where the clear's first stage resolves a cycle late.
The clear also empties the fold's waiting count, its writer, the lost-request flag and both sides of the profile FIFO
with priority. A bench run with a synchronizer model whose first stage may resolve a cycle late, and with the clear's
path delayed by 1.0 to 9.5 ns, shows request pulses from such samples and no packet from them (Vanilla-PFS design
review, row Q3).

Each clear blocks the pointer, count or toggle that the same reset clears asynchronously only while it reaches its
synchronizer's first stage no later than their bits do. The functional constraints keep that order with a data check
from the reset pin of each register that drives such a bit to the clear's first stage, so every layout that meets
them keeps it. The registers' reset-to-output delay is left as margin, and the check gives back the setup uncertainty
of its clock, because both arrivals start at one edge of the same reset synchronizer. ``make clear-order`` measures the
order on the final layout at ss and ff, from each reset pin in functional operation. In test mode each reset
synchronizer passes its pin straight through, and the order is not constrained. Without that order, a clear into hclk
7.0 ns or more behind the profile FIFO's write pointer let stale and unrequested packets out in the same model (rows L3
and L4).

Eight scan chains (``scan_in[7:0]`` to ``scan_out[7:0]``) are split between the two domains in proportion to their
flip-flops, and no chain mixes clocks. They are stitched by location after placement, and ``scan_out`` is driven only
in the laid-out netlist.

Each clock gate's test pin is ``scan_en``, so every gate is open while the chains shift and follows its functional
enable in the capture cycle. The flip-flops behind a gate whose enable is low keep the state that was shifted in, and
those behind a gate whose enable is high load their next state. ``test_mode`` only makes each reset synchronizer pass
its reset pin straight to the flip-flops, so that the tester controls both resets.

The tester works in this order:

#. It raises ``test_mode`` and holds ``srst_n`` and ``hrst_n`` high, before ``scan_en`` first rises.
#. It shifts with ``scan_en`` high and both clocks pulsed together.
#. It lowers ``scan_en`` and gives one capture edge to one domain, sclk or hclk, while the other clock stays low.
#. It raises ``scan_en`` and shifts the result out as the next pattern goes in.
#. To leave test mode it lowers ``scan_en``, asserts both resets, lowers ``test_mode`` while they are asserted, and
   releases them with both clocks running. Functional traffic starts only after that, and the memories' clear after
   the reset then runs as after any reset.

Paths between the domains have no hold check (section Clocks and resets), so the two domains are never captured on
the same edge. While the chains shift, the macros' ``clk0`` and ``clk1`` run on every shift edge with select, write
enable and address taken from chain flip-flops, so the macros read and write arbitrary words. Their contents after a
scan test are undefined, and a flip-flop that loads a macro's read data captures an unknown value. The macros' gates
drive no scan flip-flop, so no scan pattern observes their enables. The project's capture simulation checks the edges
at the macros' clock pins, and the simulation checks of ``pfs_sram`` check them in every bench run.

Floorplan
---------

The outline is an L, a box of about 1.6:1 with its lower-left quarter notched for the front-end block. Utilization is
the area of standard cells, taps and macros over the area of the L-shaped core, and it starts at 44%. The core area is
therefore ``(A_cells + A_macros) / 0.44``, with ``A_macros = 8 x 683.1 x 416.54 um^2 = 2.276 mm^2``. ``A_cells`` is
taken from the first synthesis, with each flop counted at the area of its scan flop and the taps added at one site in
every 28 um of row. The plan estimated the logic at 0.42 mm^2, which with the taps gives a core of 6.28 mm^2. The
first synthesis at 16 channels gave 0.36 mm^2 counted so, and the floorplan script made an L core of 6.135 mm^2 in a
die of 3,657.0 x 2,284.8 um (1.601:1), with the notch 1,828.5 x 1,142.4 um.

The core is the die's L set in by 11.5 um (25 sites) at the left and right edges and by 10.88 um (four rows) at the
top and bottom edges, the notch's edges included, which leaves room for the pins. The figures below were derived at
the estimate, from the lower-left corner of the die's box, and move with ``A_cells``. The script snaps them to rows
and sites. The outline is frozen at that of release 1.0 (3,657.0 x 2,284.8 um), by which the chip places the block, so
a later netlist keeps the die and the utilization follows its cell area. The floorplan script still reports the die
that the netlist alone would give.

The upper arm holds the macro field. Column ``p`` holds the macro pair of Stokes parameter ``p`` (I, Q, U and V for
``p`` = 0 to 3). Row 1 stands near the top edge with its port-0 edge facing down, and row 2 is mirrored so its port-0
edge faces up. Both macros of a pair thus face one fold channel, which holds the four lanes. Port 0 has 70 pins on the
bottom edge of the macro (``addr0[1:0]``, ``wmask0``, ``din0`` and ``dout0``, on met4, 80 to 530 um from the corner)
and 10 on its left edge (``clk0``, ``csb0``, ``web0`` and ``addr0[8:2]``, on met3, within 185 um of the corner).
In columns 0, 1 and 3, row 2 is row 1 mirrored about a horizontal axis, so the port-0 pins of a pair line up across
the channel. Column 2's row-2 macro is placed MX, so that its port-0 side pins and its ``clk0`` gate face gap 1-2 and
the inner corner, where sclk enters. Each macro has a halo of 5 um.

.. list-table:: Macro orientations
   :header-rows: 1

   * - column
     - row
     - orientation
     - port-0 side pins face
     - port-1 side pins face
   * - 0
     - 1
     - MY
     - gap 0-1
     - left margin
   * - 0
     - 2
     - R180
     - gap 0-1
     - left margin
   * - 1
     - 1
     - R0
     - gap 0-1
     - gap 1-2
   * - 1
     - 2
     - MX
     - gap 0-1
     - gap 1-2
   * - 2
     - 1
     - MY
     - gap 2-3
     - gap 1-2
   * - 2
     - 2
     - MX
     - gap 1-2
     - gap 2-3
   * - 3
     - 1
     - R0
     - gap 2-3
     - right margin
   * - 3
     - 2
     - MX
     - gap 2-3
     - right margin

Gap 0-1 takes the port-0 side pins of columns 0 and 1, and gap 2-3 those of column 3 and of column 2's row-1
macro. Gap 1-2 holds band 2, the port-0 side pins and ``clk0`` gate of column 2's row-2 macro, and the port-1 ties of
column 1 and of column 2's row-1 macro. The width left beside the four columns (943 um at the estimate) is shared between the margins and gaps in the ratio 1, 3, 2, 3 and 1.5 from left
to right.

.. list-table:: Columns, at the estimate
   :header-rows: 1

   * - space
     - holds
     - least width
     - width
     - x (um)
   * - left margin
     - port-1 ties of column 0
     - 20 um
     - 90 um
     - 11.5 to 101.2
   * - gap 0-1
     - side-pin drivers of columns 0 and 1, band 1
     - 65 um
     - 269 um
     - 784.3 to 1,053.4
   * - gap 1-2
     - port-0 side pins and ``clk0`` gate of column 2's row 2, port-1 ties of column 1 and of column 2's row 1,
       band 2
     - 65 um
     - 179 um
     - 1,736.5 to 1,915.9
   * - gap 2-3
     - side-pin drivers of column 3 and of column 2's row 1, port-1 ties of column 2's row 2, the detector output
       rising into the channel
     - 110 um
     - 269 um
     - 2,599.0 to 2,868.1
   * - right margin
     - port-1 ties of column 3, dump words down to the FIFO
     - 75 um
     - 136 um
     - 3,551.2 to 3,686.9

The least widths come from track capacity. The vertical signal layers are met2 (0.46 um pitch) and met4 (0.92 um
pitch), counted at half and at 70% of their tracks, which gives 1.85 tracks per um outside a band. The ten side pins
of a macro lie within 185 um of the channel, and each half of a shared gap carries 20 routes to the drivers of two
macros, or 11 um. Each gap keeps its halos and at least 14 um of tapped rows beside each column, and a band gap also
its 25 um band. The detector output rising through gap 2-3 carries the read address, the fold control and four Stokes
values, about 110 routes, and with the side-pin routes of row 2 it needs 70 um. The dump words need about 100 routes,
or 54 um, in the right margin. Gap 0-1 leaves 122 um beside band 1 for each column, so each driver can stand within
100 um of its pin.

.. list-table:: Rows of the upper arm, at the estimate
   :header-rows: 1

   * - space
     - height
     - y (um)
   * - bottom strip, port-1 ties of row 2
     - 25.8 um
     - 1,166.9 to 1,192.7
   * - row 2
     - 416.5 um
     - 1,192.7 to 1,609.2
   * - fold channel
     - 252.8 um
     - 1,609.2 to 1,862.0
   * - row 1
     - 416.5 um
     - 1,862.0 to 2,278.5
   * - top strip, port-1 ties of row 1
     - 22.6 um
     - 2,278.5 to 2,301.1

The top edge of each macro stands 1.5 um above a line of a 6.9 um grid, where the router reaches the pins on that
edge, and each strip keeps at least 14 um of tapped rows. The channel takes the rest of the arm.

The channel carries about 250 routes along its length at its busiest point, inside lane 2 next to the rising bus.
These are the read address and fold control (14), the Stokes values of lanes 0 to 2 (72), the dump words of lanes 0 to
2 (96) and the lane's own routes between its pins and cells (about 66). The horizontal signal layers are met1 (0.34 um
pitch) and met3 (0.68 um pitch). Counting a quarter of met1, which the rails and cell pins mostly take, and 70% of
met3, which the clock trunks at double spacing share, gives 1.77 tracks per um. The channel therefore needs at least
141 um plus its two halos, 151 um. It may be at most 300 um, so that each read register can stand in its own half of
the channel within 150 um of its ``dout0`` pin. The 252.8 um left by the outline lies between the two. The met4 pins
on a macro's port-0 edge are as close as 0.68 um, less than the met4 pitch, and the halo leaves the router room to
reach neighbouring pins off the track grid.

Beside the two corners of the row-2 macro of column 3 that face gap 2-3, a strip 15 um wide and 60 um high outside
the halo is kept free of cells in global placement. The detector output turns out of the gap there, and the vertical
routes beside the corners ran over capacity in global routing when cells and their pins filled the strip. On the
other side of the mouth, a strip of the same size beside the top corner of column 2's row-2 macro, and a box of the
channel above that corner (from 30 um left of the macro's edge to 35 um right of it, 50 um high), are kept free of
cells too. Every layout at 10.0 ns overflowed there without them (run record 100 MHz speed grade).

The two reserved bands are vertical, 25 um wide, on met4, centred in gap 0-1 (x = 906.2 to 931.2 um) and gap 1-2 (x =
1,813.3 to 1,838.3 um), and run from the top edge down to the notch's top edge (y = 1,156). No met4 shape of the block
lies in them. Cells may stand under them, and met1 to met3 and met5 may cross them.

The lower-right arm holds the signal processing next to the inner corner, where the samples enter, and the host logic,
the profile FIFO and the configuration crossing next to the right edge. The detector and the E0 register stand below
gap 2-3. Macros are placed by a script that finds them by query, on the manufacturing grid.

The pins stand four tracks apart. The sample bus pins lie on the notch's vertical inner edge, from 20 um below the
inner corner downwards, on met3. ``sclk`` and ``srst_n`` lie on the notch's horizontal inner edge between band 2 and
the inner corner, on met4. The host link with ``hclk`` and ``hrst_n`` lies on the right edge from 40 um below the
upper arm downwards, and the test pins below it, all on met3.

Power grid
----------

The supply nets are ``VDD`` and ``VSS``, which also feed the macros' ``vccd1`` and ``vssd1``.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
   * - met1
     - cell rails on all rows, 0.48 um
   * - met4
     - vertical straps, 1.6 um, a ``VDD`` and ``VSS`` pair every 27.14 um, stopped at the macros' halos and at the
       bands
   * - met5
     - horizontal straps, 3.2 um, a pair every 27.2 um across the whole block, the block's supply pins

The met5 straps cross the macros and drop onto their met4 power rings, and at least 15 straps of each net feed each
macro. The chip can feed the straps only at their ends, and there the vias onto the outer macros' rings carry the
most current. At 3.2 um each such via has two cuts, which keeps every cut under the kit's average limit of 2.49 mA
when the straps are fed at their ends alone. At this pitch every gap and margin holds met4 straps outside its band, and met4 straps also cross the fold
channel between the two macro rows.

The static drop limit is 3% of the supply per rail (54 mV at 1.80 V), with 8 mW for each macro, which draws 4.4 mA.
The standard cells' power is taken from the activity of the workload run. In a hierarchy the limit is shared out
between the levels, because their drops add. This block is one flat level and takes the whole limit, measured from its
met5 pins.

Spare cells
-----------

The base layout holds groups of spare cells, so that a fault found after tape-out can be mended by new metal and via
masks alone (section Metal-only ECO). Each group has its own tie cell and the cells that the mends of this logic would
need: a control term, an inverted or gated enable, a counter bit, a multiplexer on a data bit and a flip-flop.

.. list-table:: Spare group
   :header-rows: 1

   * - cell
     - count
     - mends
   * - ``sky130_fd_sc_hd__inv_4``
     - 3
     - an inverted enable or select, and the output stage of a stacked gate below, two in a row where the polarity
       must stay
   * - ``sky130_fd_sc_hd__nand2_4``
     - 2
     - a gated enable, a term added to a decode
   * - ``sky130_fd_sc_hd__nor2_4``
     - 2
     - a gated enable of the other sense, a combined clear
   * - ``sky130_fd_sc_hd__a21oi_4``
     - 1
     - a control term with a condition over it
   * - ``sky130_fd_sc_hd__o21ai_4``
     - 1
     - the dual control term
   * - ``sky130_fd_sc_hd__and2_4``
     - 1
     - a qualified strobe or valid, without inversion
   * - ``sky130_fd_sc_hd__xor2_4``
     - 1
     - a counter bit (with a ``nand2`` as half adder), a sign or a parity
   * - ``sky130_fd_sc_hd__mux2_4``
     - 1
     - a data bit taken from another source
   * - ``sky130_fd_sc_hd__sdfrtp_4``
     - 1
     - a missing register or counter stage, which a mend can also link into a scan chain
   * - ``sky130_fd_sc_hd__diode_2``
     - 1
     - an antenna diode for a mended net, since a metal-only ECO adds no cell
   * - ``sky130_fd_sc_hd__conb_1``
     - 1
     - the group's tie cell, ``LO`` and ``HI``

The tie cell's ``LO`` drives every input of its group, the flip-flop's clock, reset, scan input and scan enable
included, and every output is open. The flip-flop is therefore held in reset with ``Q`` at 0, a constant that every
check can prove. ``HI`` drives nothing and is there for a mend that needs a high input. The diode is open. The cells
are the x4 sizes, because the reach below follows from their drive and sets the number of groups. A group takes 151
sites, 189 um^2.

Groups are placed right after the timing-driven global placement, before the first repair, by a script that reads the
database: the rows, the macros and their halos, every placement blockage (the strips and boxes kept free of cells
included), the taps and the places of the logic. They stand on a centred square lattice whose pitch is twice the
reach less 15 um, so that its points lie at most that distance in x plus y from any place, and a point with no logic
within it gets no group. Each group takes a window of up to 72 sites over three rows near its point, where the least
logic has to move aside. Where the lattice leaves logic farther away, beside the macros and in the gaps, groups are
added among it. The rows inside the soft blockages count as logic too, because legalization and repair move cells into
them after the spares are placed, and groups for them stand inside the blockage. Placed in the strip below gap 1-2,
they had crowded the inner corner, where the root of the sclk tree stands. The 15 um between the lattice's distance
and the reach is left for the cells that repair, legalization and the clock tree add or move.

The spares are placed fixed, so that repair, legalization and the clock tree build around them and routing routes
their tie nets like any other. The combinational spares, the diodes, the tie cells and the tie nets are dont_touch,
so repair neither resizes, buffers nor removes them. The flip-flops are not dont_touch, because the tree builder stops
at a dont_touch flop. They are kept all the same, since their clock pins are tied and they lie on no timed path, and
the placement's check of unclocked registers passes over their clock pins and nothing else. The cells with five or
more signal pins, the spare flip-flop among them, keep one free site on each side as every such cell does (section
Product rules), and the tie cell keeps one too. Instance names begin with ``spare_g`` and the group number, and the
hand-off lists every spare with its master, place and state (``pfs_spares.csv``).

The spare flip-flops join no scan chain in the base layout. A chain flop shifts on its domain's clock, while a spare's
clock pin stays tied low until a mend connects it to ``sclk`` or ``hclk``. In a chain every spare would need a clock,
which would add a sink to the tree at each group for no function. A mend that uses a spare flip-flop connects its
clock to a driver's leaf net of the right clock and enable (section Metal-only ECO) and links it into the nearest
chain of that clock by its scan input and scan enable, so that the block stays fully scanned.

Reach
~~~~~

The reach ``D`` is the longest distance in x plus y from a logic cell's centre to the centre of the nearest group. A
mend at distance ``D`` runs a net out to the spare and back, 2D of wire, which the spare is taken to drive alone with
one x4 input at its end (4.5 fF). The limit is the block's slew limit of 0.5 ns at ss_100C_1v60, not the library's
1.5 ns, because a mended path must pass the same checks. The wire is costed at met3's 0.215 fF/um, the larger
capacitance of met2 and met3 in the platform's RC values, and met2's 0.893 ohm/um, the larger resistance.

.. list-table:: Load at which a spare reaches 0.5 ns, ss_100C_1v60, 0.5 ns at its input
   :header-rows: 1

   * - cell
     - load
   * - ``inv_4``
     - 114.9 fF
   * - ``sdfrtp_4`` (``Q``)
     - 111.4 fF
   * - ``and2_4``
     - 107.8 fF
   * - ``mux2_4``
     - 107.5 fF
   * - ``nand2_4``
     - 104.6 fF
   * - ``nor2_4``, ``a21oi_4``, ``o21ai_4``, ``xor2_4``
     - 38.1 to 46.2 fF

With ``nand2_4``'s 104.6 fF, ``D = (104.6 - 4.5) / (2 x 0.215) = 233 um``, and the flow takes 230 um. At that load
the wire's resistance adds about 20 ps (0.5 x 411 ohm x 100 fF). The stacked gates ``nor2_4``, ``a21oi_4``,
``o21ai_4`` and ``xor2_4`` reach the limit at 78 to 97 um, and drive a farther sink through the group's inverters,
two of them where the polarity must stay, so a group serves one such far mend. The driver at the fault takes the out
leg, and an x1 two-input driver reaches the limit with about 117 um of wire alone, so a mend far from its source
drives the out leg through a spare inverter pair or checks its slew. A net that the mend takes over whole keeps its
other loads and wire, and its slew comes from the sign-off of the mend (section Metal-only ECO), not from the reach.

The reach counts the cells that compute. Fill, tap and antenna cells are left out, and so are the tie cells, since a
tied pin is mended on the tie cell's other output, and the buffers and inverters that the layout adds (repair, hold,
antenna and clock tree), which carry a net and no logic. The reach sets the count, about 50 groups and 2.4% of the
30,864 synthesized cells for this floorplan. With the x2 sizes the reach was 125 um and the first layout with spares
needed 131 groups, 5.5% of the cells. ``make spare-reach`` checks every group and the reach on the routed database, and
fails on any counted cell beyond 230 um.

Metal-only ECO
--------------

A fault found after tape-out is mended in the metal layers alone, with the spare cells of the base layout. Such an
ECO adds, moves, resizes and removes no cell, fill or tap cell, and no antenna diode, so no placement, legalization
or repair step runs. It only connects spares and routes the nets whose pins change. It starts from the release's
final database, which ``make`` rebuilds from the release's commit, and refuses a start whose DEF does not have the
SHA-256 that the release record gives.

The kit's cells have their pins on li1, and every route reaches a pin through an mcon via that lands inside the
pin. The router works on met1 to met4. met5 carries only the supply straps, which are the block's supply pins, and
via4 only joins them to the met4 straps. The masks from mcon to met4 are therefore enough to reconnect any pin of
the block, and every mask below and above them stays.

.. list-table::
   :header-rows: 1

   * - layers
     - in a metal-only ECO
     - reason
   * - wells, diffusion, implants, poly, licon
     - unchanged
     - they draw the cells, which keep their masters and places
   * - li1
     - unchanged
     - the cells' pins and inner wiring; the router draws no li1 wire, and each new mcon via lands inside a pin of
       its own net
   * - mcon, met1, via, met2, via2, met3, via3, met4
     - may change
     - the signal routing and its cuts; the met1 rails and met4 straps of the supply stay as they are
   * - via4, met5
     - unchanged
     - the supply straps and pins, which no signal reaches

A spare is used as follows. Each input that the fix needs leaves its group's tie net and joins its new net, and the
loads that the fix moves leave their net and join the spare's output. Inputs that the fix does not need stay tied,
low or moved to the group's high tie net. The tie cell, the tie nets and the spare lose dont_touch only while their
pins move. Only the nets whose pins changed are routed again, and every other net keeps its wiring, apart from
neighbours over a connected spare that the router has to move. The ECO does not change a clock trunk.

A spare flip-flop takes its clock from the leaf net of a clock driver of the same clock and, for a gated register, the
same gate, within that driver's 150 um, so that the tree's trunks and their double spacing stay as they are and the
driver takes one load more than the 24 it was built for. Its reset pin moves to the reset net of the registers beside
it, or to the high tie net for a register without reset. Its scan input and scan enable move into the nearest chain of
its clock, between two neighbouring flip-flops of that chain, so that the block stays fully scanned, and the scan test's
chain lengths change by one. A net whose new wiring breaks an antenna rule takes the group's diode, or a nearer spare.

The result is signed off like a release, on the ECO's own sign-off configuration with the same limits and a
``[frozen]`` table:

#. The sign-off's frozen check compares the final DEF with the release's final DEF, keeping the base layers (the
   same cells in the same places, fill and taps included), the pins and the outline, and the wires and vias on
   met5 and via4. ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` must be 0, and
   ``nets_rerouted`` is recorded. li1 is not listed, because the check counts each via on every layer that it
   draws and a new mcon via draws li1 inside a pin. The ECO script checks those landings itself.
#. The sign-off's equivalence checks prove the edited netlist against the netlist synthesized from the patched RTL
   and against the patched RTL. A used spare flip-flop keeps its instance name. The edit file names the register
   of the patched RTL that it becomes, the capture test compares it as that register, and the equivalence checks
   pair it with that register by its function.
#. The bench, with the fix's own test added, runs on the edited netlist with the kit's cell models and, as in every
   release, on the patched RTL.
#. Every other check of the sign-off (timing at both corners in both modes on the extraction, slew, antennas, DRC,
   LVS, crossings, power and supply drop) and the project's own reports (product rules, clock report, scan flush and
   capture) run as for a release.

The ECO script also checks that no cell changed, that the supply wiring, met5 and via4 are unchanged and that the
held nets kept their wiring, and writes nothing if any of these fails. The hand-off views are written again from the
mended database, and its list of spares marks each used spare.

Release 1.6
~~~~~~~~~~~

Release 1.6 adds the lost-request flag of the status packet (Vanilla-PFS interface, section Outbound packets) to
release 1.5's layout in the metal layers alone. The patched RTL adds one register and its next state to the fold,
``status_lost``, and bit 16 of status word 3. Eleven spares of two groups make it, with no cell added.

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - inputs
   * - ``spare_g43_nor2_0``
     - issue term with credit, outside the states with ``write_state[1]`` set
     - ``net12093`` (the writer's issue net behind a clkbuf_8), ``write_state[1]``
   * - ``spare_g43_and2_0``
     - word 3, outside the states with ``write_state[2]`` set
     - ``net3211`` (the x2 inverter of ``write_state[2]``), ``_02711_`` (``word[1:0] == 3``)
   * - ``spare_g43_nand2_0``
     - no write of status word 3 in this cycle
     - the two above
   * - ``spare_g43_mux2_0``
     - status word 3 with no dump word in the second read stage
     - ``_02760_`` (an or3b_4 of the status state, ``word[1]`` and ``dump_valid2``), ``_02711_``
   * - ``spare_g35_and2_0``
     - 15 requests waiting, inverted, as a buffer
     - ``_01133_`` (the nand4 of ``status_waiting``), the high tie
   * - ``spare_g35_inv_0``, ``spare_g35_nor2_0``
     - a request that finds 15 waiting
     - ``u_config_cdc.status_req_s`` and the buffer above
   * - ``spare_g35_a21oi_0``, ``spare_g35_nor2_1``
     - next state of the flag, clear while the host-domain clear is high
     - the flag, the two terms above, ``net14815`` (``hclear_s``)
   * - ``spare_g35_sdfrtp_0``
     - the flag, ``u_fold.status_lost``
     - ``clock_sclk_driver_732_net``, ``net11463`` (reset), ``SCD`` from ``status_waiting[2]``, ``SCE`` on
       ``net322``
   * - ``spare_g35_mux2_0``
     - bit 16 of the output word, onto ``u_fold.out_data[16]``
     - the old data input ``net9963``, the flag, the select from group 43

Group 35 lies 20 to 50 um from the waiting count, the request pulse, the word's output register and the clock
driver. Group 43 is the nearest group to the packet writer's decode, about 170 um in x plus y from it. Each source
that runs out to group 43 has an x2 driver or stronger, because the writer's own status decode has an x1 driver that
the wire would slow by 0.9 ns and push past the slew limit. The legs from group 43 to group 35, about 340 um, are
driven by the nand2_4 and the mux2_4, and the waiting count's nand4_1 drives only an and2_4 input.

The flag's clock driver is an ungated unit driver, because the flag can change in any cycle, and takes 21 sinks.
The flag's reset is the buffered synchronized reset of ``status_waiting``, and the flag sits in chain 4 between
``status_waiting[2]`` and ``status_waiting[3]``, which lengthens that chain to 1,081 flip-flops. The hand-off's scan
order (``pfs_scan_order.csv``) gives every chain's order.

Release 1.7
-----------

Release 1.7 is an all-layer revision in release 1.2's footprint, made after release 1.6's metal-only ECO. Its RTL
holds release 1.6's lost-request flag and mends the status requests taken just after a reset (section Clocks and
resets), which a metal-only ECO could not, because the mend needs about 15 flip-flops and a synchronizer. The block is
laid out anew from the RTL with release 1.5's floorplan, macros, grid, met4 bands, clock units and spare procedure,
and every mask may change. The outline, the pins and their order are release 1.2's, and the sign-off's frozen check
holds them.

One change was made to the placement. Global placement holds the fold channel's upper 110 um, from gap 1-2 to the
right edge of column 2, to half density. The fold's control, the sub-integration counters and the predictor's outputs
meet there under row 1, and their horizontal nets had run the global route over capacity while the channel's lower
half stayed light.

Release 1.8
-----------

Release 1.8 is an all-layer revision in release 1.2's footprint, made from release 1.7. Its RTL mends the first
start of an arm with load count 0 at the end of a clear, the first start after an ``hrst_n`` at spectrum 0, the wait
of an arm's phase model for spectrum 0, the spectrum counter after the PPS and the order of status packets against
a dump, and keeps the design's checks true on legal input (Vanilla-PFS design review, rows N1 to N6). Its
constraints derate the SRAMs' setup and hold checks as well as their delays (row N7), and hold each reset's clear
ahead of the bits that it blocks (row L3, section Clocks and resets). No port, register or packet format changes. The block is laid out anew with release 1.7's floorplan and placement settings, and every mask may
change. The outline, the pins and their order are release 1.2's, and the sign-off's frozen check holds them.

Product rules
-------------

The product line's three rules are applied to the installed kit by the build scripts, at run time, and only tighten
it.

#. Clock nets above the leaf buffers are routed on met3 and met4 only, at double spacing, apart from the via stacks
   that reach the cell pins. After clock tree synthesis each clock net that does not drive sinks directly gets a
   non-default rule of double spacing on met3 and met4 and a layer range of met3 to met4. The port shape of ``sclk``
   is on met4 and that of ``hclk`` on met3, and the root nets comply too.
#. Each cell with five or more signal pins gets one site of placement padding on each side. The list of masters is
   derived at build time from the kit's cell views by query, counting all pins that are not supplies, and is set
   before global placement. It includes all scan flops and full adders, and not the clock gate, which has four.
#. No met4 shape of the block lies in the two bands. Routing blockages on met4 cover both bands over the whole upper
   arm, the grid's met4 straps stop at them, and no pin is placed in them.

A script reads the routed database and lists each exception to each rule. The report must show zero for all three.

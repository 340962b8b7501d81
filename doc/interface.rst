Vanilla-PFS interface
=====================

Vanilla-PFS is seen from outside through four interfaces: the sample bus from the front-end block, the inbound and
outbound streams of the host link, and the test pins. This page defines what is seen at those ports and in the
registers, fully enough to verify the block from it. ``C`` is the channel count (parameter ``CHANNELS``, 16 or 8),
``BINS = 1024 / C`` and ``B = log2(BINS)``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``sclk``
     - in
     - 1
     -
     - sample clock, 100 MHz, or 78.125 MHz in the slower product
   * - ``srst_n``
     - in
     - 1
     -
     - sample domain reset, active low, asynchronous assertion
   * - ``smp_valid``
     - in
     - 1
     - sclk
     - a sample is on the bus
   * - ``smp_data``
     - in
     - 16
     - sclk
     - I in [15:8], Q in [7:0], two's complement; I is the real part
   * - ``smp_pol``
     - in
     - 1
     - sclk
     - polarization of the sample (0 = X, 1 = Y)
   * - ``smp_pps``
     - in
     - 1
     - sclk
     - pulse-per-second strobe, read with ``smp_valid``
   * - ``hclk``
     - in
     - 1
     -
     - host clock, 50 MHz, asynchronous to ``sclk``
   * - ``hrst_n``
     - in
     - 1
     -
     - host domain reset, active low, asynchronous assertion
   * - ``host_in_valid``, ``host_in_ready``
     - in, out
     - 1, 1
     - hclk
     - inbound handshake; a word is taken when both are high at a rising edge
   * - ``host_in_data``, ``host_in_last``
     - in
     - 16, 1
     - hclk
     - inbound word and end of packet
   * - ``host_out_valid``, ``host_out_ready``
     - out, in
     - 1, 1
     - hclk
     - outbound handshake
   * - ``host_out_data``, ``host_out_last``
     - out
     - 32, 1
     - hclk
     - outbound word and end of packet
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, which also opens every clock gate; test mode, which passes both resets straight through
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - sclk or hclk by chain
     - scan chains; ``scan_out`` is low in the RTL until the chains are stitched

``scan_en`` and ``test_mode`` are low in functional operation. The outbound stream follows the usual valid and ready
rules: once ``host_out_valid`` is high, the word and ``host_out_last`` hold until taken.

One die serves two products, with ``sclk`` at 100 MHz and at 78.125 MHz. Every latency and count on this page is in
cycles or spectra and is the same in both, and each figure in time or frequency follows from the sclk period.

Sample input
------------

After ``srst_n`` is released the block waits for the first valid X sample. From then on every sclk cycle is one
sample time, and the block forms complete X and Y pairs:

- an X sample is held until a Y sample arrives, and the two are forwarded together as one pair;
- an X sample that is followed by another X sample is discarded, and the newer one is held;
- a Y sample with no X held is discarded.

Each discarded sample and each cycle with ``smp_valid`` low is a missing sample time. For every two missing sample
times one pair of zero samples is inserted into the stream, so that the stream keeps one pair for every two sclk
cycles and the spectra stay in step with sky time. An odd missing sample time is carried forward. The model
applies these rules cycle by cycle in this order: the sample of the cycle is taken or discarded, and a zero pair is
then inserted if two missing sample times are counted. A zero pair inserted while an X is held therefore enters the
stream ahead of that X's pair. Samples before the start are neither missing nor discarded. Discarded samples (alternation errors) and inserted zero
pairs are counted for the next profile header.

The pairs are grouped into blocks of ``C`` pairs, counted from the first pair after the start. Block ``m`` gives
spectrum ``m``. Samples presented while ``srst_n`` is low are ignored.

Signal processing
-----------------

The processing of one polarization is defined here on blocks in natural order. ``x_m[n]`` is the complex sample of
pair ``n`` (0 to ``C - 1``) of block ``m``, with blocks before the start taken as zero. ``floor`` is an arithmetic
right shift, ``sat_w`` clamps to the range of a ``w``-bit two's complement value, and ``round`` rounds half away from
zero.

Filter bank
   The prototype filter has ``4C`` taps:
   ``g[n] = (0.54 - 0.46 cos(2 pi n / (4C - 1))) sinc((n - (4C - 1) / 2) / C)`` with ``sinc(x) = sin(pi x) / (pi x)``,
   and ``h[n] = round(2047 g[n] / max(g))``, computed in double precision. The output for block ``m`` is
   ``y_m[n] = sat_12(floor(sum over t = 0..3 of h[(3 - t) C + n] x_(m - t)[n], 8))``, for I and Q separately.

FFT
   A decimation-in-frequency radix-2^2 FFT of ``C`` points on 16-bit words, with ``log2(C)`` butterfly stages. The
   input is ``y_m`` sign-extended to 16 bits. Stage pair ``k`` (stages ``2k`` and ``2k + 1``) works on groups of
   ``L = C / 4^k`` points. Stage ``2k`` forms ``a[j] = v[j] + v[j + L/2]`` and ``a[j + L/2] = v[j] - v[j + L/2]``
   for ``j < L/2``. Stage ``2k + 1`` first multiplies ``a[j]`` by ``-j`` for ``3L/4 <= j < L`` (exact: ``(re, im)``
   becomes ``(im, -re)``), then forms ``b[j] = a[j] + a[j + L/4]`` and ``b[j + L/4] = a[j] - a[j + L/4]`` for
   ``j`` in the first and third quarters. Each stage output is ``sat_16(floor(sum, s_i))`` on each part, where
   ``s_i`` is bit ``i`` of ``FFT_SHIFT``; the ``-j`` product is not saturated. After stage ``2k + 1``, unless it is the
   last stage, element ``q L/4 + r`` of a group (``q`` = 0 to 3, ``r`` = 0 to ``L/4 - 1``) is multiplied by
   ``W = (round(16384 cos(2 pi e / L)), round(-16384 sin(2 pi e / L)))`` with ``e = r * bitrev2(q)``, where
   ``bitrev2`` maps 0, 1, 2, 3 to 0, 2, 1, 3. The product is ``sat_16(floor(re_a re_W - im_a im_W, 14))`` and
   ``sat_16(floor(re_a im_W + im_a re_W, 14))``. At ``C = 8`` the last stage is a single radix-2 stage (``L = 2``),
   formed like stage ``2k``. Output position ``p`` holds frequency bin ``bitrev(p)``.

Channel slots
   Position ``p`` of the FFT output is channel slot ``p``. Slots are used, without reordering, for the dispersion
   offsets and the accumulator addresses. Slot ``p`` holds baseband frequency bin ``k = bitrev(p)``. Its centre lies
   ``k * F`` above the band centre for ``k < C/2`` and ``(C - k) * F`` below it otherwise. The channel spacing ``F``
   is the sclk frequency divided by ``2C``, which gives 3.125 MHz at 16 channels and 6.25 MHz at 8 with sclk at
   100 MHz, and 2.44 MHz and 4.88 MHz at 78.125 MHz.

Detector
   With ``X = xr + j xi`` and ``Y = yr + j yi`` of one slot, the full-precision Stokes values are
   ``I = xr^2 + xi^2 + yr^2 + yi^2``, ``Q = xr^2 + xi^2 - yr^2 - yi^2``, ``U = 2 (xr yr + xi yi)`` and
   ``V = 2 (xi yr - xr yi)``. Each is delivered as ``sat_24(floor(value, DET_SHIFT))``. A value is clamped when
   ``floor(value, DET_SHIFT)`` lies outside ``[-2^23, 2^23 - 1]``.

Predictor
   The phase ``phi`` is in turns, unsigned 0.64 fixed point. ``d1``, ``d2`` and ``d3`` are signed 64-bit values with
   weights ``2^-72``, ``2^-96`` and ``2^-128`` turn. Spectrum ``n`` is folded with the ``phi`` in force for it, and
   then all three are stepped together, modulo ``2^64``:
   ``phi += floor(d1, 8)``, ``d1 += floor(d2, 24)``, ``d2 += floor(d3, 32)``.
   For slot ``p`` the bin is the top ``B`` bits of ``phi[63:32] - OFFSET[p]``, modulo ``2^32``.
   The differences are steps per spectrum, so the host computes ``DIFF1`` to ``DIFF3`` from the spectrum period of
   the product in use, ``2C`` cycles of its sclk.

Fold
   The Stokes value ``s`` (0 = I, 1 = Q, 2 = U, 3 = V) of slot ``p`` goes to accumulator word ``a = bin * C + p`` of
   parameter ``s``, which becomes ``sat_32(word + value)``. The update is clamped when the exact sum
   ``word + value`` lies outside ``[-2^31, 2^31 - 1]``, and a sum equal to a bound is not clamped. Every word is zero
   at the start of a sub-integration.

Registers
---------

The register file is written by write packets in 16-bit words. Its data registers have no reset, so they must be
written before their first commit. Writes to unlisted addresses are ignored. Addresses count modulo 0x1000, so a
write that runs past 0xFFF continues at 0x000. Values of more than one word are stored low word first.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - content
   * - 0x000 to 0x003
     - ``PHASE``
     - 64
     - starting phase, unsigned, ``2^-64`` turn
   * - 0x004 to 0x007
     - ``DIFF1``
     - 64
     - first difference, signed, ``2^-72`` turn
   * - 0x008 to 0x00B
     - ``DIFF2``
     - 64
     - second difference, signed, ``2^-96`` turn
   * - 0x00C to 0x00F
     - ``DIFF3``
     - 64
     - third difference, signed, ``2^-128`` turn
   * - 0x010
     - ``FFT_SHIFT``
     - ``log2(C)``
     - bit ``i``: shift the output of butterfly stage ``i`` right by one
   * - 0x011
     - ``DET_SHIFT``
     - 5
     - right shift of the Stokes values
   * - 0x012 to 0x013
     - ``SUBINT_LEN``
     - 24
     - spectra in each sub-integration, 1 or more (0 counts as 1)
   * - 0x020 + 2p to 0x021 + 2p
     - ``OFFSET[p]``
     - 32
     - dispersion offset of channel slot ``p``, ``2^-32`` turn

Bits above a register's width are ignored. ``PHASE``, the differences and the offsets form the phase model, and
``FFT_SHIFT``, ``DET_SHIFT`` and ``SUBINT_LEN`` the scale set.

Inbound packets
---------------

A packet is one or more 16-bit words, the last marked by ``host_in_last``. Bits [15:12] of the first word give the
type.

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - first word
     - further words
   * - 0x1
     - write
     - [11:0] start address
     - data for consecutive addresses, any number
   * - 0x2
     - commit
     - [0] load the phase model, [1] load the scale set, [2] arm
     - exactly three: the load count [15:0], [31:16] and [47:32]
   * - 0x3
     - status request
     - none
     - none

A packet of another type, or a commit or status request of the wrong length, is discarded up to its last word and
counted as a bad packet.

Commit
~~~~~~

A commit copies the register file into the sample domain, and ``host_in_ready`` stays low from its last word until the
sample domain acknowledges the copy. The copy is checked there, in this order:

#. An arm commit while the block is armed or running is rejected (reason 3).
#. A commit that loads the phase model while another phase model is waiting for its count is rejected (reason 2).
   An arm's phase model waits from the arm commit on, so every such commit is rejected while the block is armed.
#. A commit without arm that loads the phase model, while the block is running or idle, with a load count not above
   the spectrum counter, is rejected (reason 1). The outcome is free for a count within two of the counter. An arm
   commit's count runs from the coming zero and is not checked.

A rejected commit copies nothing. It is counted, and its reason is kept, for the status packet. An accepted commit
behaves as follows:

- The phase model waits until the spectrum counter reaches the load count. Spectrum ``N`` is then folded with
  ``phi = PHASE``, ``d1 = DIFF1``, ``d2 = DIFF2``, ``d3 = DIFF3`` and the new offsets, and the predictor steps on
  from there.
- The scale set waits for the next sub-integration to start, so that a profile never mixes two scales. A later scale
  set replaces one that is still waiting. Where a scale set is accepted after an arm and before the first
  sub-integration after it starts, which of the two sets that sub-integration uses is free, and its header gives the
  one used.
- An arm commit loads both sets. The block becomes armed, and the first valid sample with ``smp_pps`` high after that,
  whether it is kept or discarded,
  starts the count: the first block whose first pair is formed in a later cycle than the PPS sample is spectrum 0. The load count of an arm commit
  counts from that zero, and the first sub-integration starts at that count with the new phase model and scale set.
- A commit with no flags is acknowledged and changes nothing.

Re-arming a running block needs a reset of the sample domain.

Outbound packets
----------------

A sub-integration folds ``SUBINT_LEN`` consecutive spectra. The fold then drains for four cycles and dumps the
accumulators as one profile packet, clearing each word as it is read. Spectra that arrive during the dump are not
folded, and the predictor keeps stepping through them. The next sub-integration starts at the first spectrum after the
dump. Every accumulator word is cleared in the 512 cycles after a reset ends, and no sub-integration starts before
that clear has ended. The start is decided where the block two ahead of the first spectrum enters the FFT. For the
first sub-integration after an arm with a load count of 0 or 1, it is decided where spectrum 0 enters the FFT. If the
clear has more than one block (2C cycles) left to run at that point, the first sub-integration after an arm starts two
blocks after the first block that enters once the clear has ended, and word 1 of its header gives that spectrum. This
happens only when the PPS that starts the count comes within 512 cycles of the reset's release. Every outbound packet
ends with ``host_out_last`` on its last word, and bits [31:28] of its first word give the type. Packets never
interleave.

.. list-table:: Profile packet
   :header-rows: 1

   * - word
     - content
   * - 0
     - [31:28] 0x1, [23:0] profile number, counting every sub-integration started since arming, from 0
   * - 1
     - first spectrum count [31:0]
   * - 2
     - [15:0] first spectrum count [47:32], [23:16] ``FFT_SHIFT``, [28:24] ``DET_SHIFT`` in force
   * - 3
     - [23:0] spectra folded, [27:24] fold clamp flags, [31:28] detector clamp flags
   * - 4
     - spectra between the previous sub-integration and this one, not folded (saturating), 0 for the first after
       arming. After a host-domain reset they are counted from the last spectrum of the last sub-integration that
       reached its last spectrum, whether or not its profile was sent whole, or from the end of the last
       sample-domain reset if none has
   * - 5
     - alternation errors since the previous profile header (saturating)
   * - 6
     - zero pairs inserted since the previous profile header (saturating)
   * - 7 to 4102
     - word ``a`` of parameter ``s`` at ``7 + 4a + s``, for ``a`` = 0 to 1023 and ``s`` = I, Q, U, V
   * - 4103
     - trailer: [31:28] 0xF, [27] truncated, [15:0] words ahead of the trailer (4103)

Bit ``24 + s`` of header word 3 is set when at least one accumulator update of parameter ``s`` (0 = I, 1 = Q, 2 = U,
3 = V) in the sub-integration was clamped. Bit ``28 + s`` is set when at least one Stokes value of parameter ``s``
that the sub-integration folded was clamped in the detector. A clamp at either bound sets the flag. The flags cover
exactly the vectors of the spectra that bits [23:0] count, so a spectrum that arrives during a dump or before the next
sub-integration starts sets none. Every sub-integration starts with all eight flags clear, the first after a reset of
either domain included. Stokes I is a sum of squares and never negative, and its words start at zero, so bits 24 and
28 are never set by the lower bound. Q, U and V can be clamped at both bounds.

The clamp flags are new in release 1.2, and bits [31:24] of word 3 were zero before. Nothing else at the ports
differs from release 1.1. The packet lengths, the register map, the status packet, the throughput, the pause for the
dump and the port timing are unchanged. Release 1.3 adds the 100 MHz product (section Ports) and changes nothing
that is counted in cycles.

.. list-table:: Status packet
   :header-rows: 1

   * - word
     - content
   * - 0
     - [31:28] 0x2
   * - 1
     - spectrum counter [31:0]
   * - 2
     - [15:0] spectrum counter [47:32], [16] armed, [17] running, [18] phase model waiting, [19] phase model valid,
       [23:20] reason of the last rejected commit, [31:24] rejected commits (saturating)
   * - 3
     - [15:0] bad inbound packets (saturating), [16] a status request was lost, the last word

Bits that the tables do not list are zero. In the status packet, armed is set from an accepted arm commit until
the PPS that starts the count, and running from that PPS on. Phase model waiting is set from an accepted commit
that loads a phase model until that model comes into force, and phase model valid once a phase model has come into
force since the last sample-domain reset. The rejected-commit count and reason are cleared by a sample-domain reset,
and the bad-packet count by a host-domain reset. The spectrum counter is zero after a sample domain reset and from the
PPS that starts the count, and counts every spectrum. It steps as each spectrum leaves the detector, so it reads
``n`` once spectrum ``n - 1`` has left it, about three blocks after that spectrum's first pair is formed. A status
request is answered at the next packet boundary, so a request that arrives during a dump is answered after that
profile's trailer, and the requests that wait when a dump begins are answered before its header.

Bit 16 of word 3 is new in release 1.6, and it was zero before. The sample domain holds it as a flag. A request
reaches the sample domain as a pulse of one sclk cycle, and when 15 requests are waiting in that cycle it is lost
and the flag is set at the next rising edge of ``sclk``. This holds in a cycle in which one of the 15 is taken for
its packet, too. The packet writer issues each word in one sclk cycle, after which the word passes a register
into the profile FIFO. The flag is sent in word 3 of the next status packet whose word 3 is issued after the cycle
of the loss, and it is cleared at the end of the cycle that issues that word. A loss in the cycle that issues word
3 is not in that word, and it sets the flag for the next status packet. At the ports the request's crossing into
the sample domain takes two or three sclk edges, so for a request that completes within three sclk cycles of the
issue of a word 3, which of the two packets reports the loss is free. A
reset of either domain clears the flag, as it clears the waiting requests. ``srst_n`` clears it at once. The sample
domain sees ``hrst_n`` through a two-flop synchronizer, whose output is high from the second rising edge of ``sclk``
after ``hrst_n`` falls until the second edge after it rises. In each cycle in which that output is high, the flag
and the waiting requests are cleared at the end of the cycle, and a request that reaches the sample domain in the
cycle is dropped and sets nothing.

Resets
------

Each reset acts asynchronously on its own domain only. The other domain sees it through a synchronizer, as a
synchronous clear of the crossing logic, held until the reset has ended. A reset must be held for at least two
cycles of its own clock.

A reset of the sample domain alone (``srst_n``) clears the sample input, the filter bank, the FFT, the spectrum
counter and the predictor, which is left without a phase model and unarmed. The fold aborts any sub-integration or
dump and clears every accumulator word before it can fold again. The profile FIFO is emptied on both sides. If a
packet is leaving on the host link, the host side closes it with a trailer that has the truncated bit set and gives
the words sent ahead of it, and the next packet starts with its header. The host side sees the reset through its
synchronizer, so ``host_in_ready`` falls at the second rising edge of ``hclk`` after ``srst_n`` falls, and it stays low
for the rest of the reset. When the reset ends, the register file's scale set is copied again, with ``host_in_ready``
low until the copy is acknowledged. The phase model needs a new arm commit.

A reset of the host domain alone (``hrst_n``) clears the packet parser, the control of the register file (its data
is kept), the transmitter and both sides of the profile FIFO. ``host_in_ready`` and ``host_out_valid`` stay low during
it. A packet that was leaving is cut without a trailer. In the sample domain a running sub-integration or dump is
aborted, every accumulator word is cleared, and a new sub-integration starts at the first spectrum after the clear.
The spectrum counter and the predictor keep running. The first outbound word after the reset is a packet header.

Each domain leaves reset at the second rising edge of its own clock after its reset pin rises, through its reset
synchronizer. On the sample bus the first sample that can be taken is therefore the one at the third rising edge of
``sclk`` after ``srst_n`` rises. On the host link ``host_in_ready`` rises once the parser and the crossing are out of
reset. A transfer in the first cycle after a reset ends is accepted normally.

Every edge on this page that is counted from a reset pin assumes that the pin changes outside the setup and hold
window of the first synchronizer stage that samples it. A pin that changes inside that window may be taken one edge
later, and every edge counted from it then comes one later. After such an ``srst_n`` fall, ``host_in_ready`` falls
at the third rising edge of ``hclk``, and a status request taken at that edge is dropped (Vanilla-PFS design review,
row L1).

Ordering
--------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - commit during a dump
     - the copy is taken at once; the scale set loads at the next sub-integration, the phase model at its count
   * - a second commit before the acknowledge
     - cannot happen: ``host_in_ready`` is low until the acknowledge
   * - a commit that loads the phase model while one waits
     - rejected with reason 2; the waiting model stays
   * - status request against a profile packet
     - the status packet follows the profile packet that is leaving, or that is being dumped when the request
       arrives; requests that wait when a dump begins are answered before its header
   * - several status requests
     - each is answered by its own status packet, in order; up to 15 can wait, and a request beyond those is not
       answered and sets the lost-request flag (bit 16 of status word 3)
   * - lost status request against the write of status word 3
     - a loss in the cycle in which word 3 is written is flagged in the next status packet, not in that one
   * - lost status request against a dump
     - requests that arrive during a dump are answered after its trailer, so 15 can wait; a loss is flagged in the first status packet after
       the profile's trailer
   * - lost status request against ``srst_n`` or ``hrst_n``
     - the reset clears the flag, and a status packet after the reset shows it clear unless a request was lost
       after the reset. A packet cut by either reset after its word 3 was written still clears the flag, so that
       loss is reported by no packet
   * - status request against a commit
     - a status request cannot be taken from a commit's last word until its acknowledge. A status packet gives the
       state at the time it is sent, so whether the answer to a request taken before a commit shows that commit is
       free
   * - status request against ``srst_n``
     - a request is dropped, and never answered, unless the first word of its status packet has appeared on the
       outbound stream by the second rising edge of ``hclk`` after ``srst_n`` falls. This includes a request taken at
       the first or second of those edges, while ``host_in_ready`` is still high. A status packet that is leaving
       then is closed with a truncated trailer, as section Resets describes, and answers nothing. A request taken
       after the reset is answered, with the counts that the reset left
   * - status request against ``hrst_n``
     - every request not yet answered is dropped, and a status packet that is leaving is cut without a trailer
   * - status requests just after a reset ends
     - changed in release 1.7. Each request taken after a reset of either domain ends is answered by its own status
       packet, in order, or sets the lost-request flag if 15 wait, as for any other request, unless a later reset
       drops it before its packet starts. In releases 1.5 and 1.6 the sample domain kept only the parity of the
       requests taken in the first 15 sclk cycles after it saw the reset end, so two such requests were both dropped
   * - commit against ``srst_n``
     - the reset undoes every commit, acknowledged or not. The block is left unarmed without a phase model, and
       the scale set is copied again from the register file when the reset ends. A commit that waits for its
       acknowledge gets none of its own, and ``host_in_ready`` rises once the copy of the scale set is
       acknowledged
   * - commit against ``hrst_n``
     - a commit takes effect if ``hrst_n`` falls more than three ``sclk`` cycles after its last word is taken, and
       its acknowledge is lost with the reset. For a reset that falls earlier the outcome is free. The status packet
       after the reset shows it
   * - register write against the copy of a commit or of a reset
     - cannot happen: ``host_in_ready`` is low until the acknowledge, and the copy is taken before it
   * - write packet against ``hrst_n``
     - the words taken before the reset are written, and the register file keeps them
   * - PPS against arm
     - a PPS in the cycle in which the arm reaches the sample domain, or earlier, is ignored; which PPS starts the
       count is free for an arm within 1 us of a PPS
   * - load count already passed
     - rejected with reason 1
   * - read and write-back on one macro
     - cannot happen: reads fall on odd cycles and write-backs on even ones, and an assertion checks it
   * - clamp in the last folded spectrum of a sub-integration, against the drain
     - flagged in the header of that sub-integration, because the last sum is complete within the drain, before
       header word 3 is sent
   * - clamp in the first folded spectrum after a dump
     - flagged in the header of the sub-integration that the spectrum starts, not in the one before
   * - detector clamp in a spectrum that arrives during a dump, or before the next sub-integration starts
     - no flag in any header, because the spectrum is not folded
   * - ``srst_n`` or ``hrst_n`` in a sub-integration that has clamped
     - a sub-integration aborted before its dump gives no header. One aborted during its dump gives a cut packet, as
       section Resets describes, whose header words already sent carry its flags. The next header starts with all
       flags clear

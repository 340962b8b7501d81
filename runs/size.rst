Trial synthesis and the channel count
=====================================

The channel count is the size parameter of the specification, accepted from 8 to 16 after trial synthesis, and
the plan expects about 36,000 cells at 16 channels. Both permitted sizes were synthesized at commit ``7546458``
with the project's synthesis script at the slow corner, every register kept as written and the scan twins barred
until the swap (``make synth CHANNELS=8 BUILD=build/pfs-c8`` and ``make synth``).

.. list-table::
   :header-rows: 1

   * - ``CHANNELS``
     - cells
     - registers
     - cell area with macros (um^2)
     - estimated slack at 12.8 ns
   * - 8
     - 23,258
     - 6,356
     - 2,534,877
     - met
   * - 16
     - 26,073
     - 8,474
     - 2,583,186
     - met, 0.11 ns

16 channels comes nearest the planned size and is the design's setting. It is 28% under the estimate of 36,000
cells, because the tap store and delay lines are plain flip-flops without enable multiplexers (clock gates stand
ahead of them) and the filter-bank and FFT saturations that the ranges make unreachable were left out. No logic
was added to reach a size.

The sign-off's ``cells = 72000`` is the ceiling on the synthesized count, set at twice the estimate because
synthesis settings alone move the count by half, and the size check reads it as a bound. It agrees with the
requirements, and an earlier pending row that read it as a misstated estimate was removed. The specification now
gives the measured size at 16 channels in place of the estimate: 26,015 synthesized cells, and 36,213 placed in the
release run at commit ``4075414`` (``runs/release-1.rst``; 26,285 and 36,410 at ``d82a9f8`` before the first-start
fix, and 36,838 placed at ``5655189``), with the reasons above.

Before the first count, the slowest path ran from the spectrum counter through the 48-bit compare of a commit's
load count to the load enables of the sequencer (11.96 ns of 12.4 ns at ideal clocks), and a path from the host
domain's flag register reached the enable of the waiting-model clock gate, which the crossing bound did not cover.
The compare is now registered a cycle ahead with a margin of two spectra, the copy is taken a cycle after the
accept, and the constraints bound crossings into clock-gate enables too.

Clock tree structure of release 1.5
===================================

Release 1.4's sclk tree met its limits on one placement only. Three starts of the placer on one floorplan gave
insertion delays of 3.104, 3.893 and 4.307 ns (Clock tree and channel routing of release 1.4). Release 1.5 gives the
tree a structure that does not depend on how the tree builder clusters the sinks. Every figure here is the project's
clock report (``make clock-report``) on the final database at ss_100C_1v60 with the extraction rules and the 5% late
derate, unless it is marked as the tree stage's estimate.

Cause
-----

The tree stage was run alone on the three placed databases of release 1.4's sources. Each chain below was traced
from the tree builder's result, with the placement's estimate of the wires.

* On start 3 the word gates of the FFT's first delay line were reached at 3.42 ns through ten buffers. The path
  went from the pin east to x = 2,774 um and back west to the gate at x = 2,411 um, because the builder had joined
  the lower arm's clusters with the east end of the channel. The whole tree was then padded to that branch, and
  even its earliest sink, a macro's ``clk0``, arrived at 3.82 ns.
* The builder's levels over the 2,659 sinks of the sclk port (2,548 ungated flip-flops and 111 gates) were nine on
  the default start and eleven on start 3, at 0.25 to 0.45 ns each. Each gate's own tree below it was built apart
  and was 0.6 to 2.3 ns deep, by the spread of its flip-flops.
* Each macro's gate sits among the logic of its enable, in the channel, and drove the wire to its clock pin on the
  macro's far edge alone: up to 1,100 um, a gate stage of 1.1 ns and a slew near 1 ns at the pin. Lane 0's
  ``clk1`` pins were the latest sinks on three of four trial trees.

Structure
---------

Before the tree is built, every sink of a port's net becomes a clock unit of two stages (Vanilla-PFS specification,
section Clocks and resets). A gate's flip-flops are split by place into groups of at most 64 within 250 um, each
with a copy of the gate at its mean place, and the ungated flip-flops are grouped the same way behind a
``clkbuf_16`` head. Below each copy or head, ``clkbuf_16`` drivers take at most 24 flip-flops within 150 um. A
macro's gate keeps its place and gets a ``clkbuf_16`` beside it for the wire to the pin. The tree builder then builds
only the two port nets down to the units, with a slew aim of 0.25 ns at ss at their inputs (its default, about
0.16 ns, split the tree into more levels). ``flow/clock_tree.tcl`` builds the units in the tree stage.

Each unit adds the same two stages below the builder's tree, so the builder balances about 300 sinks of one kind in
place of 2,659 of mixed depth. Within each trial layout every area of the block then ended within about 0.3 ns of
the others, macro pins included, and what still moves between placements is the builder's number of levels above the
units.

Steps
-----

Each step was judged at the tree stage on the three placed databases of release 1.4's sources (latest late arrival
of the builder's estimate), and the kept ones were taken to the final stage.

.. list-table:: Tree stage, latest sclk arrival (estimate, late derate)
   :header-rows: 1

   * - structure
     - default start
     - start 2
     - start 3
     - kept
   * - release 1.4's tree
     - 3.17 ns
     - 3.85 ns
     - 4.39 ns
     - no
   * - a designed top (root, two trunks, a tap per area) and the builder's trees below the taps
     - 4.34 ns
     - 4.44 ns
     - 4.60 ns
     - no, the builder's area trees were six levels deep
   * - gates copied by place (24 within 150 um), the builder's tree
     - 3.49 ns
     - 3.30 ns
     - 3.70 ns
     - no, the top still varied
   * - units driving their flip-flops directly, builder on the port nets, default slew aim
     - 3.98 ns
     - 4.14 ns
     - 4.08 ns
     - no, within 0.16 ns but late
   * - trees of own design over the units (binary by count, fishbone and H along the channel)
     - 3.72 to 5.13 ns
     - 3.63 to 5.11 ns
     - 3.68 to 5.31 ns
     - no, unbalanced (1.1 to 2.4 ns apart), and stages with long wires took 0.45 to 0.8 ns at ss
   * - units driving their flip-flops directly, slew aim 0.25 ns
     - 3.04 ns
     - 3.46 ns
     - 3.31 ns
     - to the final stage
   * - units of two stages (released)
     - 3.37 ns
     - 3.43 ns
     - 3.62 ns
     - yes

The units that drove up to 32 flip-flops directly met the insertion limit on all three starts at the final stage
(2.918, 3.363 and 3.059 ns, skew 0.402, 0.475 and 0.404 ns), but the sign-off's clock slew check found 4,547 of 8,504
clock pins over its 150 ps at tt, up to 352 ps. The drivers of the two-stage units brought the worst to 106 ps. A
coarser split (96 within 300 um, drivers of 32 within 200 um) was 0.4 to 0.9 ns later, because a gate copy then
drove its drivers over long wires.

Macro clock pins and the bands
------------------------------

On the first layouts with spares, start 2 stopped twice in the clock-trunk reroute, with 3 and 9 clock-rule
exceptions left after five passes, all on leaf nets of the builder at x = 921 to 928 um, the east edge of the met4
band over gap 0-1. A unit's input is a clock trunk, which may use met3 and met4 only, and under or beside a band it
has met3 alone. The units now stand at least 10 um clear of both bands, and every start then routed with the rule met.

Released tree
-------------

The release is built from the default start. Its sclk tree has 407 units: 102 heads of ungated flip-flops, 289 gates
and gate copies and the 16 macro gates. The table gives the builder's first levels at the tree stage (placement
estimate, late derate).

.. list-table:: sclk tree of the released layout, first levels
   :header-rows: 1

   * - buffer
     - place (um)
     - input
     - units below
   * - ``clkbuf_0_sclk``, clkbuf_16, at the pin
     - 1,824, 1,156
     - 0.07 ns
     - 407
   * - ``clkbuf_1_0_0_sclk``, clkbuf_16
     - 2,063, 1,608
     - 0.44 ns
     - 407
   * - ``clkbuf_2_0_0_sclk``, clkbuf_16, then ``clkbuf_3_0_0_sclk`` at 2,059, 1,148 (1.19 ns)
     - 1,944, 1,608
     - 0.80 ns
     - 197, the lower arm
   * - ``clkbuf_2_1_0_sclk``, clkbuf_16, then ``clkbuf_3_1_0_sclk`` at 1,875, 1,621 (1.14 ns)
     - 2,183, 1,610
     - 0.80 ns
     - 95, the channel's west
   * - ``clkbuf_2_2_0_sclk``, clkbuf_8, then ``clkbuf_3_2_0_sclk`` at 2,501, 1,610 (1.17 ns)
     - 2,224, 1,602
     - 0.80 ns
     - 115, the channel's east

Three starts with spares
------------------------

The three starts of the placer on the release sources, each taken to the final stage with 8 threads for the default
start and 3 for the others (the placement does not depend on the thread count: the default start gave the same
placed DEF with 6 and 8), give:

.. list-table:: Final stage, project's clock report and the flow's own slack
   :header-rows: 1

   * - start
     - spare groups
     - overflow
     - sclk skew
     - sclk insertion
     - hclk skew, insertion
     - setup ss, func and shift
     - hold ff
   * - default (released)
     - 49
     - 16 edges
     - 0.431 ns
     - 3.412 ns
     - 0.312, 2.601 ns
     - +1.033, +1.292 ns
     - +0.139 ns
   * - 2
     - 47
     - 23 edges
     - 0.520 ns
     - 3.746 ns
     - 0.260, 2.523 ns
     - +0.852, +1.176 ns
     - +0.138 ns
   * - 3
     - 52
     - 6 edges
     - 0.440 ns
     - 3.165 ns
     - 0.236, 2.327 ns
     - +1.105, +1.353 ns
     - +0.140 ns

Every start ends detailed routing with the 21 known markers at the notch's edges. The skew holds on all three starts
(at most 0.520 ns, limit 0.6 ns, aim 0.57 ns on the released layout). The insertion delay does not: the released
layout's 3.412 ns meets the limit but not the aim of 3.32 ns, and start 2's 3.746 ns misses the limit. Its latest
sinks are words of the filter bank's tap store, which start 2 places partly in the channel over gap 0-1, 1,300 um
from the rest of the lower arm, so the builder joins them with the channel's west end.

A region that held the filter bank's 1,820 cells in the lower arm was tried at the tree stage on the three starts and
made all three later (4.08, 3.91 and 4.55 ns of estimate against 3.50, 3.85 and 3.31 ns without it), so it was not
kept. What still moves the insertion delay between starts is the number of the builder's levels above the units,
which the units do not fix. A top built of own trunks would fix it, and the ones tried here were slower than the
builder's (section Steps).

On the placements with spares the units no longer narrow the spread. The tree stage of release 1.4's flow, the
builder alone with its default aim, gave 3.31, 3.75 and 3.29 ns of estimate on the same three placed databases, and
the units 3.50, 3.85 and 3.31 ns. On release 1.4's placements the units had brought the spread from 1.22 ns to
0.25 ns (section Steps). The units are kept for what they fixed at its cause: each macro pin's long wire has its own
buffer, no gate drives a tree of its own that the builder cannot see, and every area of a layout ends within about
0.4 ns of the others. The three-start target for the insertion delay is not met, and its best figures are those of
the table above.

Clock tree and channel routing of release 1.4
=============================================

Release 1.4 changes every clock gate's test pin, so the block was laid out again from its synthesized netlist at
10.0 ns in release 1.2's footprint. This record covers the sclk tree's structure, how its latency follows the
placement, and the last attempt at the global-routing overflow in the channel. Skew and insertion delay are the
project's clock report (``make clock-report``) on the final database at ss_100C_1v60 with the extraction rules and
the 5% late derate, so insertion is the latest late arrival. The overflow is the global router's count of gcell edges
over their adjusted capacity.

Released tree
-------------

The tree builder builds sclk from the pin at the notch's inner corner with clkbuf_8 and clkbuf_16 and a skew aim of
0.3 ns, and takes the 165 clock gates into the tree. On the released layout (``d53f91c``) the root at the pin drives
two buffers just above the notch, one for the west half of the channel and the lower arm, one for the east half, the
predictor and the profile FIFO. Every sink ends between 2.68 and 2.96 ns (mid arrivals), and the latest late arrival
is 3.104 ns.

.. list-table:: sclk tree of the released layout, first levels (arrival at the input, late, ss)
   :header-rows: 1

   * - buffer
     - place (um)
     - input
     - sinks
     - area and gates below
   * - root, clkbuf_16
     - 1,823, 1,156
     - 0.071 ns
     - 7,576
     - whole block, 165 gates
   * - level 1 west, clkbuf_16
     - 1,816, 1,596
     - 0.389 ns
     - 4,280
     - channel west of x = 2,575 and the lower arm: fold 11, filter bank 32, FFT 17 gates
   * - level 2, clkbuf_16
     - 1,518, 1,604
     - 0.777 ns
     - 603
     - channel over columns 0 and 1, lanes 0 and 1: fold 6 gates
   * - level 2, clkbuf_16
     - 1,819, 1,762
     - 0.776 ns
     - 929
     - channel over column 2, the detector and the fold: fold 4, FFT 5 gates
   * - level 2, clkbuf_16
     - 1,781, 1,368
     - 0.777 ns
     - 2,748
     - lower arm, the filter bank and the FFT: filter bank 32, FFT 12 gates
   * - level 1 east, clkbuf_16
     - 1,824, 1,610
     - 0.389 ns
     - 3,296
     - channel east of column 2, gap 2-3 and the right edge: predictor 15, FFT 12, FIFO 16, fold 6 gates
   * - level 2, clkbuf_16
     - 2,302, 1,602
     - 0.729 ns
     - 997
     - the predictor's phase models: predictor 8, fold 3 gates
   * - level 2, clkbuf_16
     - 2,320, 1,602
     - 0.729 ns
     - 2,299
     - the rest of the east: predictor 7, FFT 12, sub-integration 2, FIFO 16, fold 3 gates

Below each gate the tree builder builds a tree of its own. The gates whose flip-flops spread widest need the most
time below them, and the tree reaches them early: the fold's E0 gate (108 flip-flops over 1,400 um of the channel)
at 1.50 ns with 1.53 ns below it, the predictor's pending-model gate (112 over 700 um) at 1.63 ns with 1.34 ns below,
and each of the filter bank's 32 word gates (48 over about 450 um) at 1.94 ns with about 1.15 ns below. The macros'
clock pins arrive from 2.70 to 2.88 ns.

Latency against the placement
-----------------------------

The same netlist was placed from three starts of the placer (``PLACE_SEED``) with the released floorplan and with
release 1.3's, and taken to the final stage each time.

.. list-table::
   :header-rows: 1

   * - floorplan
     - placer start
     - overflow
     - skew
     - insertion
     - latest sink
   * - release 1.3's (column 2's row-2 macro R180)
     - default
     - 5 edges
     - 0.391 ns
     - 3.441 ns
     - lane 1's row-2 macro, ``clk1``
   * - release 1.3's
     - 2
     - 39 edges
     - 0.314 ns
     - 4.098 ns
     - a filter-bank word
   * - release 1.3's
     - 3
     - 3 edges
     - 0.316 ns
     - 3.961 ns
     - a filter-bank word
   * - released (column 2's row-2 macro MX)
     - default
     - 22 edges
     - 0.277 ns
     - 3.104 ns
     - an FFT delay-line word
   * - released
     - 2
     - 25 edges
     - 0.364 ns
     - 3.893 ns
     - a filter-bank word
   * - released
     - 3
     - 7 edges
     - 0.288 ns
     - 4.307 ns
     - a filter-bank word

The skew stays between 0.28 and 0.39 ns, because the tree builder balances every sink to the latest, but the whole
tree's latency moves by 1.2 ns between starts of the same floorplan. The tree does not follow the distance of the
farthest sink: on start 3 of the released floorplan the filter bank sat 800 um from the pin, as on the default start,
yet its word gates were reached at 3.2 ns in place of 1.9 ns, and the macros at 3.8 to 4.0 ns. The builder clusters
the sinks by place and joins distant clusters in twos to fours, so the levels above the gates, and the padding that
balances them, change with every placement. Four of the six layouts miss the 3.5 ns limit.

One designed top was tried on release 1.3's floorplan and default start (tree stage only, the flow's estimate). A
root at the pin drove four trunks with repeaters every 400 um, to drivers at the centres of the lower arm and the
west, middle and east of the channel, and every sclk pin was moved to its area's driver. The tree builder then built
each area and each gate's net as trees of their own, 1.15 to 1.55 ns deep for the areas. Because the gates now sat at
the leaves of the area trees, and their own trees were built 0.7 to 2.3 ns deep with no regard to the rest, the
latest sinks arrived at 3.61 ns (lower arm) to 4.88 ns (middle) before the areas were balanced, and padding the
earlier trunks with clkbuf_8 in steps of 0.2 ns did not bring them within 0.08 ns of each other in 12 rounds. It was
not kept. A top that reached the gates early enough would need the gates placed and driven from the trunks, which
was not built.

Smaller leaf clusters were tried next, to fix the number of leaves and so the number of levels by the sink count
rather than by the clustering. The tree stage alone was rebuilt on the three placed databases of the released
floorplan, and the table gives the tree builder's own latency range there (placement estimate, no derate).

.. list-table:: Tree builder's latency at the tree stage, released floorplan
   :header-rows: 1

   * - leaf clusters
     - default start
     - start 2
     - start 3
   * - the builder's own (64 pins at most)
     - 2.82 to 3.02 ns, 10 levels
     - 3.29 to 3.67 ns
     - 4.03 to 4.18 ns, 14 levels
   * - at most 24 sinks within 120 um
     - 3.17 to 3.40 ns, 12 levels
     - 3.24 to 3.51 ns, 11 levels
     - 3.10 to 3.31 ns, 10 levels
   * - at most 30 sinks within 100 um
     - 3.08 to 3.43 ns, 11 levels
     - 3.26 to 3.73 ns, 12 levels
     - 2.96 to 3.24 ns, 10 levels

With 24 sinks within 120 um the three starts lay within 0.41 ns of each other in place of 1.36 ns, but the default
start came 0.38 ns later and start 2 still ended past what the 3.5 ns limit leaves after routing. Neither setting was
kept.

The released figures, 0.277 ns of skew and 3.104 ns of insertion, are held by the released placement alone. The
flow is deterministic, so ``make`` rebuilds that placement from the committed files, and the clock report runs in
every ``make signoff``, where a miss fails the run. A change of the netlist, the floorplan or the placement needs the
clock report before it is taken.

Channel routing
---------------

Global routing of release 1.3 ended 3 edges over capacity, in the upper half of the channel over column 1 and beside
the mouth of gap 2-3. The one attempt left at its cause was the orientation of column 2's row-2 macro, whose port-0
pins and ``clk0`` gate faced the mouth. Turned to MX they face gap 1-2 and the inner corner instead. Judged at global
route the attempt failed: the overflow rose to 22 edges of one track each, all in the upper half of the channel under
row 1's bottom edge, at x = 1,580 to 1,732 (over column 1's right end) and x = 2,270 to 2,436 (over column 2), at y =
1,690 to 1,815. The starts above gave 3 to 39 edges on either floorplan, so the overflow follows the placement of the
channel's logic more than any one macro. Detailed routing ended with the same 21 known markers on every layout.

The released layout keeps the MX orientation for its clock tree, with the 22 edges listed as open.

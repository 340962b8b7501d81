100 MHz speed grade
===================

Release 1.3 is release 1.2's block with sclk at 10.0 ns, in release 1.2's footprint. This record covers the trial of
the release 1.2 RTL at 10.0 ns, the changes that closed the grade and the layouts that were tried on the way. All
slacks here are at ss_100C_1v60 with 5% OCV and 0.4 ns of setup uncertainty. Unless a row says otherwise they come
from the flow's own estimate, not from the sign-off's extraction, and the release run's figures are in
``runs/release-4.rst``.

Trial
-----

The release 1.2 RTL (``557d7c9``, rtl/ with the clamp patch folded in) was synthesized with sclk at 10.0 ns and placed,
with scan flops, clock gates, OCV and uncertainty in (``make place BUILD=build/trial``, then ``make paths
PATHS_AT=placed``, which reads the placed database with ideal clocks). Synthesis estimated that 10.0 ns was met with
0.002 ns to spare.

.. list-table:: Endpoints of the trial below zero, func mode setup
   :header-rows: 1

   * - unit
     - below 0
     - below -0.5 ns (-5%)
     - worst
     - worst path
   * - scan ports (``scan_out``)
     - 7
     - 7
     - -1.627 ns
     - last flop of each sclk chain to ``scan_out``, against a 10 ns budget in a 10 ns clock
   * - scan ports (``scan_in``), at ``u_predict``
     - 10
     - 7
     - -1.145 ns
     - ``scan_in`` to the first flop of a chain, the same budget
   * - FFT
     - 45
     - 4
     - -0.607 ns
     - twiddle product, 8 x 16 partial products and their 30-bit sum (``low_part``, ``rotated_im``), 9.0 ns of cells
   * - detector
     - 46
     - 0
     - -0.433 ns
     - X and Y products (``high_part``), 9.0 ns of cells
   * - filter bank
     - 6
     - 0
     - -0.246 ns
     - sum of the four tap products into ``f_re``

No other unit had an endpoint below zero, and the fold's read path, the Stokes fan-out and the crossings kept their
slack. The arithmetic paths are those that ``runs/timing-paths.rst`` named, and they missed by 0.6 ns at most. The
scan ports have no function in the func mode, where ``scan_en`` is held low, and are timed in the shift mode.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - before
     - after
   * - synthesis margin: each clock's setup uncertainty raised by 1.0 ns in synthesis only (``SYNTH_MARGIN``)
     - the trial: synthesis rated the arithmetic paths met, and they missed by up to 0.607 ns once placed
     - worst internal -0.607 ns after placement, 29,844 synthesized cells
     - worst internal +0.115 ns after placement with ideal clocks, +1.241 ns at the final stage (run ``a1``),
       31,150 cells
   * - func mode: setup false paths from ``scan_in`` and to ``scan_out`` of the sclk chains, hold kept (review row V8)
     - the trial, scan ports
     - 14 endpoints, worst -1.627 ns
     - none; the shift mode keeps its 10 ns budgets against 50 ns
   * - ``set_max_delay 5.0`` on the profile FIFO's write-pointer Gray bits into hclk (review row V2)
     - a pointer one ahead of the words written with one sclk period of bound
     - 10.0 ns bound
     - +3.59 ns against 5.0 ns on the trial layout
   * - RTL: ``clk0`` of each macro gated by the port's select (review row V10)
     - power: 138.2 mW by the sign-off on layout ``a1`` against the 140.0 mW goal, and more once the placement was
       spread for routing
     - own report 139.1 mW (``a1``), 142.8 mW (density 0.35)
     - 119.2 mW (final layout, own report)
   * - RTL: the predictor's phase models gated in groups of at most about 160 flip-flops (review row V11)
     - own clock report, insertion delay 3.694 and 3.817 ns on spread layouts; the tree reached the two model gates,
       which drove 784 and 544 flip-flops, 1.8 to 2.5 ns before their last registers
     - tree latency 3.5 to 4.3 ns on layouts with the ``clk0`` gates
     - 2.98 to 3.22 ns on the final layout, insertion 3.409 ns by the own clock report
   * - clock tree from ``clkbuf_8`` and ``clkbuf_16``, ``clkbuf_16`` at the root
     - trees of 12 to 15 levels with the default cells
     - latency 3.54 to 3.64 ns (layout ``g1``)
     - 3.34 to 3.58 ns on the same placement, and 9 to 12 levels on most others
   * - strip beside the top corner of column 2's row-2 macro at the mouth of gap 2-3, and a box of the channel above
       it, kept free of cells in global placement
     - every 10.0 ns layout overflowed at that corner, where the macro's port-0 pins and its ``clk0`` gate sit
     - 7 of 7 overflowing edges there (layout ``g1``)
     - none there; 3 edges in all, elsewhere
   * - hold stage on the routed database: extraction and repair with 0.1 ns of margin at both corners and modes
     - detailed routing took hold at ff from +0.107 ns after global routing to +0.053 ns
     - +0.053 ns at ff
     - +0.151 ns at ff by the flow, +0.146 ns by the sign-off's extraction

No pipeline stage was added, so no latency in cycles changed, and the fold keeps its four-cycle bound with the
32-bit add in one cycle. The floorplan, the macro places, the grid and the pins are release 1.2's, and the
sign-off's frozen check against release 1.2's footprint passes.

Global routing
--------------

Global routing of the final layout ends 3 gcell edges over the adjusted capacity, one track each, all with free
tracks: two in the channel left of the mouth of gap 2-3 (x = 2,491 and 2,525 um, y = 1,746 and 1,773 um) and one in
the channel under column 1 (x = 1,642 um, y = 1,746 um). The flow's rule of no overflow before detailed routing is
therefore still not met, and detailed routing ends with the 21 known markers at the notch edge. Releases 1.1 and 1.2
had 8 edges.

Layouts tried
-------------

Each row is a layout built through global routing, and the rows with a power figure through the final stage. Power
is the own report's (``make power``) at the 100 MHz workload, with the 8 mW budget per macro. Latency is the tree
builder's range for sclk, before the derates of the clock report.

.. list-table::
   :header-rows: 1

   * - layout
     - overflow (edges)
     - tree latency
     - result
   * - ``a1``: RTL of release 1.2, synthesis margin 1.0 ns, density 0.60
     - 23
     - clock report 3.147 ns
     - setup +1.241 ns, hold ff +0.082 ns, 139.1 mW (138.2 mW by the sign-off)
   * - ``a2``: synthesis margin 2.0 ns
     - 14
     -
     - 33,936 cells for no gain in slack (+1.226 ns), not kept
   * - global placement density 0.50, 0.45, 0.40, 0.35, 0.30
     - 7, 3, 3, 1, 1
     - clock report 3.405 ns at 0.45 and 3.817 ns at 0.40
     - 140.5, 142.7 and 142.8 mW at 0.45, 0.40 and 0.35; the spread lengthened the tree and its power
   * - routability-driven global placement, density 0.60
     - 33
     -
     - not kept
   * - soft blockage over the whole mouth of gap 2-3 and a strip beside band 2, density 0.60 and 0.50
     - 86, 15
     -
     - not kept
   * - ``g1``: ``clk0`` gated, density 0.40
     - 7
     - 3.54 to 3.64 ns, clock report 3.694 ns
     - 121.3 mW, insertion over the limit
   * - tree options on the same placements: sink clusters of 24 and 30 within 100 and 150 um, a buffer distance of
       300 um, cloned gates, 0.45 ns of skew, a 0.3 ns clock slew
     -
     - 3.26 to 4.95 ns
     - no option lowered the latency on every placement, none kept
   * - host receiver and transmitter, or the detector, fenced in the lower arm
     - 18 and 147 (host), 13 to 58 (detector)
     - 3.13 to 4.24 ns
     - not kept
   * - predictor gates split, density 0.55, 0.50, 0.60, strips beside column 2
     - 2, 2, 3
     - 3.05 to 3.32, 3.29 to 3.43, 2.98 to 3.22 ns
     - density 0.60 kept: the shortest tree and the least power
   * - strips beside every channel corner of the gaps, or also beside column 2's row-1 corner
     - 6 to 43, and 5 and 12
     -
     - not kept
   * - 200 congestion rounds, global routing without timing, cells beside each overfilled edge padded again
     - 2, 5, 2
     -
     - the router stops once every edge left has free tracks; not kept

The tree builder's latency moved by up to a nanosecond between placements with the same options, so each option was
judged on several placements before it was kept.

.. image:: routed.png
   :width: 600

Final layout of release 1.3, from the record run at the commit that records it (cells blue, SRAMs red, clock trunks orange, reserved met4 bands green).

Global routing of the release 1.1 layout
========================================

The addressed delay stores and the gated port-1 clocks of release 1.1 give a new placement, and global routing
ended over the adjusted capacity on more edges than release 1.0, in the same two places: the mouth of gap 2-3 and
the fold channel beside band 2. Each figure below is from the global route stage after repair, read from
``grt.log`` and ``congestion.rpt``, and every run used eight threads unless noted.

.. list-table::
   :header-rows: 1

   * - netlist
     - change
     - edges over capacity (tracks)
     - setup at ss / hold at ff
   * - ``4f8f93a`` (release 1.0)
     - none
     - 22 (22)
     - +0.645 / +0.116 ns
   * - ``c6d1af9``, addressed stores
     - none
     - 16 (18)
     - +0.729 / +0.098 ns
   * - stores, both macro clocks on one gate
     - none (six threads)
     - 31 (35)
     - +0.438 / +0.106 ns
   * - stores, a gate for each macro clock, both opened by the select
     - none
     - 42 (48)
     - +0.748 / +0.095 ns
   * - stores, ``clk0`` gated by the select and ``clk1`` by the clear
     - none, and the tree's cells named (seven threads)
     - 88 (105) and 72 (86)
     - +0.453 / +0.097 and +0.602 / +0.092 ns
   * - ``21f17c2``, stores and the port-1 gate
     - none
     - 40 (43)
     - +0.534 / +0.117 ns
   * - ``21f17c2``
     - strips beside the gap 2-3 corners of column 3's row-2 macro, hclk hold margin +0.05 ns
     - 10 (10)
     - +0.413 / +0.111 ns
   * - ``21f17c2``
     - the same, and a strip beside the top corner of column 2's row-2 macro (six threads)
     - 9 (11)
     - +0.465 / +0.108 ns
   * - ``22e30e6``
     - the strips and the margin, with the constraints read again after repair
     - 8 (8)
     - +0.416 / +0.110 ns

Cause
-----

With the port-1 gate, 29 of the 43 tracks lacking lay left of the mouth of gap 2-3 (x = 2,500 to 2,600 um, y =
1,500 to 1,700 um) and 8 beside band 2. The nets there are the sub-integration control's, the host logic's and the
fold's, crossed by repeater hops that climb gap 2-3. The cells of the prediction and host logic lined the left edge
of column 3's row-2 macro up to its corners, and the vertical routes beside the corners found their pins in the way.

Gating ``clk0`` as well put each gate at the macro's channel corner, where its input is a clock trunk under the
double-spacing rule. Both variants left 72 to 88 edges over capacity in the channel of column 2 and at the mouth, and
the clock-trunk ECO could not reroute a trunk there within the rule, so ``clk0`` stays ungated.

Fix
---

The fix that the release 1.0 record named as untried is kept: a strip 15 um wide and 60 um high beside each corner
of column 3's row-2 macro that faces gap 2-3 is kept free of cells in global placement, and timing repair at clock
tree and global route takes 0.05 ns more hold uncertainty on hclk. It took the overflow from 40 edges to 8, one track
each: four at the mouth's left side (x = 2,518 to 2,574 um, y = 1,587 to 1,732 um), three beside band 2 and one in
the channel of column 1. A further strip beside column 2's corner, on the other side of the mouth, gave 9 edges and
was not kept.

::

   22e30e6  grt: overflow 8 tracks on 8 gcell edges over their adjusted capacity
            grt: repaired: func_slow  setup   0.416 ns (tns     0.000)  hold   0.401 ns (tns     0.000)
            grt: repaired: func_fast  setup   1.740 ns (tns     0.000)  hold   0.110 ns (tns     0.000)

Detailed routing then ends with the 21 false markers of the notch edges alone, as before (``runs/route-2.rst``).

On this layout the clock-trunk ECO's single reroute moved a met3 jog of one trunk from a leaf clock net onto the VSS
via stack beside it. The ECO now blocks the spot of each exception it leaves and reroutes again, up to five passes,
and met the rule after three (``76a1077``).

Open
----

The flow's own rule of no overflow before detailed routing is still not met: 8 edges lack one track each. No trial
was run beyond those in the table.

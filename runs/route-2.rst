Router markers and global-route overflow
========================================

The run of commit ``201a96c`` ended global routing over the adjusted capacity and detailed routing with
markers:

::

   [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
   grt: overflow 6 tracks on 6 gcell edges over their adjusted capacity
   [WARNING DRT-9950] 21 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: sclk). No wire mends them.
   [WARNING DRT-9916] 82 violation(s) among cells, or of supplies at pads, fill and blockages, are not counted (first: Metal Spacing on met5); check_drc lists them.
   Violations left: 19 Short on met3, 2 Metal Spacing on met4, 2 Short on met4.

``drt::check_drc`` on a copy of the routed database listed all 105 markers. They fall into five classes.

.. list-table:: Markers of the routed database at ``201a96c``
   :header-rows: 1

   * - rule, layer
     - place
     - count
     - router's count
     - verdict
   * - Short, met3
     - the sample pins ``smp_*`` on the notch's vertical edge, x = 1828.5, y = 1073.2 to 1122.5 um
     - 19
     - counted
     - false, zero-area touch
   * - Short, met4
     - ``sclk`` and ``srst_n`` on the notch's top edge, y = 1142.4, x = 1822.8 to 1825.9 um
     - 2
     - counted
     - false, zero-area touch
   * - Metal Spacing, met4
     - trunks ``clknet_8_0__f_sclk`` and ``clknet_8_1__f_sclk`` against the two macros of lane 0, x = 97.21 to 97.68
       um
     - 2
     - counted
     - real
   * - Metal Spacing, met5
     - ``VDD`` straps of the lower arm against the notch keep-out, x = 1827.5 to 1829.08 um, y = 37.28 to 1126.88 um,
       one for each strap
     - 41
     - not counted
     - real
   * - Metal Spacing, met5
     - the same straps against the notch itself, x = 1828.5 to 1829.08 um
     - 41
     - not counted
     - real

Of the six overflowing edges, three lay at the foot of gap 1-2 beside the inner corner and three at the mouth of
gap 2-3 into the fold channel:

::

   comment: capacity:15 usage:16 congestion:1   bbox = (1876.8000, 1173.0000) - (1883.7000, 1179.9000)
   comment: capacity:12 usage:13 congestion:1   bbox = (1883.7000, 1173.0000) - (1890.6000, 1179.9000)
   comment: capacity:10 usage:11 congestion:1   bbox = (1842.3000, 1435.2000) - (1849.2000, 1442.1000)
   comment: capacity:13 usage:14 congestion:1   bbox = (2573.7000, 1607.7000) - (2580.6000, 1614.6000)

Diagnosis
---------

The polygon floorplan places an obstruction on every layer over exactly the notch, so the router sees the front-end
block's area as fixed metal. A pin on the notch's edge lies inside the die and ends on that edge, as the chip's
connection needs, and therefore touches the obstruction. Each of the 21 shorts is such a touch with no area. The pin
``smp_data[15]`` is the box (1828.500 1073.230) (1829.500 1073.530) and the obstruction ends at x = 1828.500, and
the marker is the shared edge widened by one database unit on each side:

::

   violation type: Short
           srcs: net:smp_data[15] obstruction:
           bbox = (1828.4990, 1073.2300) - (1828.5010, 1073.5300) on Layer met3

The pins on the die's right edge touch the outline in the same way and have no marker, because no obstruction lies
outside the bounding box. The sign-off's routing check passed the layout of ``201a96c`` with these pins ("rules: 0
violations", "inside: 0 signal nets have a wire or pin wholly outside the die"). The class is false and stays
listed.

The met5 markers come from two causes at the same place. The floorplan added its own keep-out 1 um inside the notch
on met1 to met5, which the notch obstruction already covers, so its only effect was a second edge for the straps to
keep clear of. And the grid is laid over the core's bounding box, so one ``VDD`` strap on met4 stood at x = 1829.08
um in the lower arm's margin, 0.58 um from the notch. The ``VDD`` met5 straps were drawn back to it and ended 1.58 um
from the keep-out and 0.58 um from the notch, where 1.6 um is needed. The ``VSS`` met5 straps already stopped 1.6 um
from the notch.

The router keeps the trunks' double spacing from other wires but not from a macro's own metal. The two trunks into
the leaf buffers above and below lane 0 climbed the left side of its macros on the met4 track at the macro's edge,
0.47 um from the macro's met4, against 0.6 um for the rule. The clock-trunk ECO moved them after routing.

At the foot of gap 1-2 the tracks are the ordinary ones less the straps and their via stacks (10 to 15 a gcell edge
after the cuts), but gap 1-2 is the only way up from the inner corner on the left of lane 2's lower macro, and band 2
takes met4 from its middle. The placer filled it with the logic at the inner corner. The nets over the foot's edges
were all local, with their pins within about 250 um. Trial placements on a copy of the flow were judged at global
route. Without a blockage in gap 1-2, at target densities of 0.50 and 0.60 and with a routability-driven placement,
2 to 10 edges overflowed there. With global placement kept out of gap 1-2 beside row 2, none did in any of six
placements. The specification gives that gap only band 2 and the port-1 ties.

Fix
---

* Floorplan, notch edge: the keep-out 1 um inside the notch is dropped, and met4 is blocked for one met5 spacing
  (1.6 um) along the notch's vertical edge, so no strap stands in the lower arm's margin. Every met5 strap of the
  lower arm now ends at x = 1830.10 um.
* Macros: a soft placement blockage covers gap 1-2 beside row 2, between the halos.
* Detailed route: met4 beside each side of every macro is blocked for one spacing (0.3 um) while routing, and the
  blockages are removed before the database is written. The sides hold only met3 pins.
* Global route: the overflow is summed from the congestion of each edge. The report can give an edge that lacks a
  track with its usage over all layers within its capacity, and the sum of usage less capacity read such an edge as
  negative.

The pins keep their edges, layers and places. The layer adjustments are unchanged.

Results
-------

The same netlist was run from the floorplan to the final stage on four threads with the fix on commit ``201a96c``,
and on commit ``db3b563`` with and without it. ``db3b563`` has new scan chains and times ``scan_en`` as data in the
shift mode, so its placement differs. Slack is the flow's own timer: at global route after repair with the
global-route estimate, and at the final stage with the platform's extraction rules.

.. list-table::
   :header-rows: 1

   * - figure
     - ``201a96c``
     - ``201a96c`` with the fix
     - ``db3b563``
     - ``db3b563`` with the fix
   * - global-route overflow, edges (tracks)
     - 6 (6)
     - 5 (5)
     - 20 (21)
     - 4 (4)
   * - of these, at gap 1-2 and the inner corner
     - 3
     - 0
     - 10
     - 0
   * - router markers, counted
     - 23
     - 21
     - 21
     - 21
   * - router markers, not counted
     - 82
     - 0
     - 82
     - 0
   * - final check_drc markers
     - 103
     - 21
     - 103
     - 21
   * - trunks rerouted by the ECO
     - 3
     - 0
     - 0
     - 0
   * - setup WNS at global route, func ss / shift ss
     - +0.071 / +2.082 ns
     - +0.120 / +1.840 ns
     - +0.631 / +2.307 ns
     - +0.565 / +2.045 ns
   * - hold WNS at global route, func ff / shift ff
     - +0.115 / +0.115 ns
     - +0.110 / +0.110 ns
     - +0.119 / +0.119 ns
     - +0.102 / +0.102 ns
   * - setup WNS at the final stage, func ss / shift ss
     - +0.097 / +2.181 ns
     - +0.199 / +1.947 ns
     - +0.604 / +2.338 ns
     - +0.550 / +2.081 ns
   * - hold WNS at the final stage, func ff / shift ff
     - +0.087 / +0.087 ns
     - +0.087 / +0.087 ns
     - +0.103 / +0.103 ns
     - +0.092 / +0.092 ns

The 21 markers left are the false class above, the same boxes as before. On ``db3b563`` with the fix the floorplan
check passes all twelve items and the product rules show no exception. Global routing takes 25 s, detailed routing
8 s and the whole flow about 2.5 minutes on four threads. Part of the sign-off was run on that layout with ``--only
drc,routing``:

::

   PASS  routing      6 of 6 items passed, 256 s
   PASS  drc          3 of 3 items passed, 1438 s
           note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL pfs (not signed off): 2 passed

Open items
----------

Global routing still ends over the adjusted capacity, on 4 edges by one track each, all with free tracks:

::

   comment: capacity:15 usage:16 congestion:1   bbox = (2566.8000, 1593.9000) - (2573.7000, 1600.8000)
   comment: capacity:16 usage:17 congestion:1   bbox = (2822.1000, 1580.1000) - (2829.0000, 1587.0000)
   comment: capacity:13 usage:14 congestion:1   bbox = (2518.5000, 1662.9000) - (2525.4000, 1669.8000)
   comment: capacity:15 usage:16 congestion:1   bbox = (1821.6000, 1752.6000) - (1828.5000, 1759.5000)

Two lie at the mouth of gap 2-3, at the top corners of the row-2 macros of columns 2 and 3, and two in the fold
channel. The mouth of gap 2-3 overflowed in every placement tried. The nets there are local logic of the
subintegration and prediction blocks, and gap 2-3 is meant to hold the side-pin drivers, so a blockage there was not
tried. At global route, layer cuts of 5% and 0% on met3 and met4, or of 30% and 25% on met2, still left 2 to 7
edges, and none was kept. Detailed routing started with these edges and routed without a marker outside the notch
class, so the flow's rule of no overflow before detailed routing is still not met.

The soft blockage moves the placement. Against the run without it, setup slack at ss fell by 0.054 ns and hold slack
at ff by 0.011 ns on ``db3b563``, and setup rose by 0.102 ns on ``201a96c``. Which paths moved was not traced. The
port-1 ties of columns 1 and 2 still stand beside their side pins in gap 1-2. The other sign-off checks were not run
on this layout.

The layout of the earlier release run (commits ``213c41c`` and ``d82a9f8``, with the wider met5 straps of
``runs/ir-edge.rst``) ends the same way: 4 gcell edges over the adjusted capacity by one track each, and 21 router
markers, all of the false class of the notch-edge pins. Trials on that layout with met1 and met2 cut to 40% and 30%,
with more rounds of the global router, and with global placement kept out of a strip across the mouth of gap 2-3
left 1 to 4 edges and were not kept.

Vanilla-PFS integration notes
=============================

Vanilla-PFS is a hard block of the pulsar back-end chip, shaped as an L whose lower-left notch takes the front-end
block. Samples and ``sclk`` enter at the inner corner of the notch, and the host link leaves on the right edge. The
block is one flat level on sky130hd with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. Its function and
floorplan are given in Vanilla-PFS specification, and its ports and packets in Vanilla-PFS interface.

The block is signed off only where a release run of the sign-off command says so. The README gives the release
runs' figures and the items listed as open. Release 1.5 is release 1.4's 100 MHz block with spare cells in the base
layout and a new structure of its clock trees, laid out again in release 1.2's footprint. Release 1.6 is release
1.5's layout with the lost-request flag made in the metal layers. Release 1.7 is laid out anew in the same footprint
from RTL that holds the flag and mends the status requests taken just after a reset, and release 1.8 again, from RTL
that mends the faults of review rows N1 to N6. The same die serves the
78.125 MHz product. Clock and power figures below are those of the release 1.7 layout, and supply drop figures those
of release 1.5, unless a release is named.

Release 1.8 against release 1.7
-------------------------------

Release 1.8 is an all-layer revision of the same footprint (Vanilla-PFS specification, section Release 1.8). Every
mask may change, and the outline, the pins and their order are those of release 1.2, as the sign-off's frozen check
holds them.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.8 against release 1.7
   * - first start after an arm
     - an arm with load count 0 starts at spectrum 0 where the clear after a reset has less than one block left as
       spectrum 0 enters the FFT, and an ``hrst_n`` whose clear covers that entry no longer loses the first
       sub-integration; in release 1.7 both hung the block until a reset
   * - phase commits while armed
     - rejected with reason 2, because the arm's phase model waits from the arm; status bit 18 is set and bit 19
       shows only a model that came into force earlier. In release 1.7 an arm with load count 0 took its model at
       once, so one more phase commit was accepted and could wait for good
   * - spectrum counter
     - zero from the PPS that starts the count; in release 1.7 it kept its old count for about three blocks
   * - status requests against a dump
     - the requests that wait when a dump begins are answered before its header; in release 1.7 they could wait
       through the whole profile
   * - other ports, packets, register map, latencies
     - unchanged
   * - pins, outline, abstract LEF
     - unchanged (release 1.2's outline, pins and pin order)
   * - masks
     - all layers are new
   * - scan test
     - the chains are stitched anew: six of 1,083 flip-flops, one of 1,079 and the hclk chain of 947, 8,524 in all;
       ``pfs_scan_order.csv`` gives every chain's order
   * - spare cells
     - 48 groups of 15 cells (720), all free, in ``pfs_spares.csv``; the count follows the placement
   * - netlist, SPEF, Liberty models
     - new; the models' input checks include the SRAMs' check derates (section Hand-off views)
   * - SDC
     - the func mode adds data checks that hold each reset's clear ahead of the bits that it blocks; the crossing and
       reset bounds are unchanged
   * - clock
     - the latest ``sclk`` pin at 3.127 ns at ss and the skew 0.437 ns (3.257 and 0.453 ns in release 1.7)

Release 1.7 against release 1.6
-------------------------------

Release 1.7 is an all-layer revision of the same footprint (Vanilla-PFS specification, section Release 1.7). Every
mask may change, and the outline, the pins and their order are those of release 1.2, as the sign-off's frozen check
holds them.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.7 against release 1.6
   * - status requests
     - every request taken after a reset of either domain ends is answered by its own packet or flagged as lost
       (Vanilla-PFS interface, section Ordering, row "status requests just after a reset ends"); in release 1.6 two
       requests taken within about 7 hclk cycles of the end of an ``hrst_n`` were both dropped
   * - other ports, packets, register map, latencies
     - unchanged, the lost-request flag included
   * - pins, outline, abstract LEF
     - unchanged (release 1.2's outline, pins and pin order)
   * - masks
     - all layers are new
   * - scan test
     - the chains are stitched anew: six of 1,082 flip-flops, one of 1,081 and the hclk chain of 947, 8,520 in all;
       ``pfs_scan_order.csv`` gives every chain's order
   * - spare cells
     - 45 groups of 15 cells (675), all free, in ``pfs_spares.csv``; the count follows the placement
   * - netlist, SPEF, Liberty models
     - new
   * - clock
     - the latest ``sclk`` pin at 3.257 ns at ss and the skew 0.453 ns (3.412 and 0.431 ns in release 1.6); the mean
       arrivals are in section Clocks and resets

Release 1.6 against release 1.5
-------------------------------

Release 1.6 is release 1.5's layout with one change of function, the lost-request flag in bit 16 of status word 3
(Vanilla-PFS interface, section Outbound packets), made in the metal layers alone with eleven of release 1.5's spare
cells (Vanilla-PFS specification, section Metal-only ECO). Every cell, fill and tap cell keeps its master and place.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.6 against release 1.5
   * - status packet
     - bit 16 of word 3 flags a lost status request; it was always zero
   * - other ports, packets, register map, latencies
     - unchanged
   * - pins, outline, abstract LEF
     - unchanged (the sign-off's frozen check against release 1.5's final DEF keeps the pins, their order and the
       outline)
   * - masks
     - mcon, met1, via, met2, via2, met3, via3 and met4 change, and every other mask is release 1.5's
   * - scan test
     - chain 4 is one flip-flop longer (1,081), with the flag between ``status_waiting[2]`` and
       ``status_waiting[3]``; ``pfs_scan_order.csv`` gives every chain's order
   * - spare cells
     - eleven are used, marked ``used`` in ``pfs_spares.csv``; 724 stay free
   * - netlist, SPEF, Liberty models
     - written again from the edited database, in which 34 nets are routed again
   * - clock
     - one more sink on an ``sclk`` unit driver; the latest ``sclk`` pin and the skew stay at 3.412 and 0.431 ns at ss

The masks come from the sign-off's frozen check run once with every layer from li1 to met5 listed against release
1.5's final DEF. It found changes on li1 to met4 and none on via4 and met5. The li1 changes are the landings of new
mcon vias, each inside a pin of its own net, and the merged li1 of the two GDS files is the same (an XOR of layer
67/20 over the whole block found no polygon). A metal-only tape-out of release 1.6 therefore remakes the eight masks
from mcon to met4.

Release 1.5 against release 1.4
-------------------------------

For the chip, release 1.5 adds spare cells that a later metal-only ECO can use, changes the clock arrivals, and keeps
the footprint, the function, the scan order and every latency.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.5 against release 1.4
   * - ports, packets, register map, latencies, scan test
     - unchanged
   * - pins, outline, abstract LEF
     - unchanged in shape, layer and place (the sign-off's frozen check against release 1.2's footprint); the LEF
       differs only in the antenna areas of the pins
   * - spare cells
     - groups of 15 cells placed over the logic with their inputs tied, listed in ``pfs_spares.csv`` with their
       master, place and state; a fault can be mended in the masks from mcon to met4 alone (Vanilla-PFS
       specification, section Metal-only ECO), and such a mend changes no base layer, no pin and no supply strap
   * - clock
     - each clock port's net ends at clock units of two stages (gate copies or buffers, then drivers); the latest
       ``sclk`` pin at 3.412 ns and the skew 0.431 ns at ss (release 1.4: 3.104 and 0.277 ns)
   * - GDS, netlist, SPEF, Liberty models
     - a new layout inside the footprint, with the same 30,864 synthesized cells and the spares; every arc changes

Release 1.4 against release 1.3
-------------------------------

For the chip, release 1.4 changes what ``scan_en`` does, the order of a scan test, the shift-mode model and the
clock arrivals, and keeps the footprint, the function and every latency.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4 against release 1.3
   * - ``scan_en``, ``test_mode``
     - a high ``scan_en`` opens every clock gate as well as selecting the scan inputs; ``test_mode`` only passes
       both resets straight through their synchronizers
   * - scan test
     - each capture cycle clocks one domain only, and leaving test mode needs both resets (section Clocks and
       resets); the memories' contents after a scan test are undefined
   * - ports, packets, register map, latencies
     - unchanged
   * - pins, outline, abstract LEF
     - unchanged in shape, layer and place (the sign-off's frozen check against release 1.2's footprint); the LEF
       differs only in the antenna areas of the pins, which follow the new layout inside
   * - Liberty models
     - the shift-mode models check ``scan_en`` against the clocks at the gates' test pins too; every arc changes
       with the new layout
   * - GDS, netlist, SPEF
     - a new layout inside the footprint, with 30,864 synthesized cells (31,194 before); column 2's row-2 macro is
       turned to face gap 1-2
   * - clock
     - the latest ``sclk`` pin at 3.104 ns and the skew 0.277 ns at ss (release 1.3: 3.409 and 0.546 ns)
   * - power at the workload
     - 118.20 mW at 100 MHz by the sign-off (release 1.3: 118.66 mW)

Release 1.3 against release 1.2
-------------------------------

For the chip, release 1.3 changes the timing models, the clock arrivals and the power, and keeps the footprint and
every latency.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3 against release 1.2
   * - ``sclk``
     - 100 MHz (10.0 ns), or 78.125 MHz in the slower product; ``hclk`` and the shift mode as before
   * - ports, packets, register map, latencies
     - unchanged; every latency is counted in cycles and is the same in both products (Vanilla-PFS interface,
       section Ports)
   * - pins, outline, abstract LEF
     - unchanged in shape, layer and place (the sign-off's frozen check against release 1.2's footprint); the LEF
       differs only in the antenna areas of the pins, which follow the new layout inside
   * - Liberty models
     - written with sclk at 10.0 ns for the func and shift modes; the arcs change with the new layout
   * - GDS, netlist, SPEF
     - a new layout inside the footprint, with 31,194 synthesized cells (28,300 before)
   * - SDC
     - sclk at 10.0 ns, the crossing and reset bounds at 10.0 ns, the profile FIFO's write-pointer Gray bits at 5.0
       ns, and no setup check on the ports of the sclk scan chains in the func mode
   * - scan chains
     - the same ports, 8,504 flip-flops in eight chains, stitched anew
   * - clock
     - the latest ``sclk`` pin at 3.409 ns and the skew 0.546 ns at ss (release 1.2: 3.126 and 0.345 ns)
   * - power at the workload
     - 118.66 mW at 100 MHz by the sign-off, 108.26 mW at 78.125 MHz by the own report (release 1.2: 120.68 mW at
       78.125 MHz); each macro's ``clk0`` now takes clock edges only when the port is selected

Release 1.2 against release 1.1
-------------------------------

For the chip, release 1.2 changes the content of profile header word 3 and the values of the timing models, and
nothing else.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 against release 1.1
   * - header word 3
     - bits [27:24] and [31:28] carry the fold's and the detector's clamp flags, which were zero (Vanilla-PFS
       interface, section Outbound packets). Packet lengths, the register map, the status packet, throughput and the
       dump pause are unchanged
   * - pins, outline, abstract LEF
     - unchanged, and ``pfs.lef`` is the same file
   * - Liberty models
     - the same arcs, with values moved by at most 22 ps in the func models and 180 ps in the shift models, and the
       area up by 838 um^2 for the ECO's 75 cells
   * - GDS, netlist, SPEF
     - rewritten from the ECO's final database, with 12 flip-flops, 29 gates and 34 buffers added and no cell moved
   * - SDC
     - unchanged
   * - scan chains
     - the same ports, with chains 4, 5 and 6 longer by 4, 6 and 2 flip-flops (1,083, 1,085 and 1,076)
   * - clock
     - the latest ``sclk`` pin at 3.126 ns and the skew 0.345 ns at ss (release 1.1: 3.106 ns and 0.333 ns)

Outline
-------

Coordinates are in um from the lower-left corner of the die's bounding box.

.. list-table::
   :header-rows: 1

   * - item
     - position
   * - bounding box
     - 3,657.0 x 2,284.8
   * - notch, left free for the front-end block
     - x = 0 to 1,828.5, y = 0 to 1,142.4
   * - band 1, met4 kept free
     - x = 896.08 to 921.08, y = 1,142.4 to 2,284.8
   * - band 2, met4 kept free
     - x = 1,794.0 to 1,819.0, y = 1,142.4 to 2,284.8
   * - macro field
     - upper arm, two rows of four macros with the lane channel between them

The bands are 25 um wide and run from the top edge down to the notch's top edge. They are left to the chip's control
bus from the host interface to the front end. The block has no met4 shape in them, and its met1 to met3 wires and
met5 straps cross them.

The LEF's ``SIZE`` is the bounding box, because the kit's technology LEF has no overlap layer with which a LEF could
draw an L. The L is given by the obstructions instead. li1 and met1 to met5 are obstructed over the L and nowhere in
the notch, met4 is open over both bands, and each pin is cut out of its layer's obstruction together with the layer's
minimum spacing. The chip's placer therefore sees the front-end block in the notch as an overlap of the bounding box,
which must be allowed for the pair, for example by placing both as fixed blocks.

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
   * - ``smp_valid``, ``smp_data[15:0]``, ``smp_pol``, ``smp_pps``
     - notch's vertical inner edge (x = 1,828.5), from y = 1,122.3 downwards at a 2.72 um pitch
     - met3
   * - ``sclk``, ``srst_n``
     - notch's horizontal inner edge (y = 1,142.4), at x = 1,825.7 and 1,823.0, between band 2 and the inner corner
     - met4
   * - ``hclk``, ``hrst_n``, ``host_in_*``, ``host_out_*``
     - right edge, from y = 1,102.6 downwards at a 2.72 um pitch
     - met3
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - right edge, below the host link
     - met3
   * - ``VDD``, ``VSS``
     - horizontal straps across the block, 3.2 um wide, a pair every 27.2 um
     - met5

The exact pin positions are in the LEF. The GDS draws each pin shape on the drawing datatype (20) as well as on the
pin datatype (16), so that the chip's wires meet metal at the pin.

Each signal pin in the LEF carries the gate area of the cells that its net reaches inside the block
(``ANTENNAGATEAREA``) and the diffusion area of its driver and diodes (``ANTENNADIFFAREA``), so that the chip's
antenna check counts them. The block's own metal on a pin's net is not given, so the chip's check leaves out the
wire from the pin to the block's first cell. That wire was checked with the block.

Clocks and resets
-----------------

``sclk`` is the front end's sample clock, 100 MHz (78.125 MHz in the slower product), and ``hclk`` the host link's
clock, 50 MHz. They are
asynchronous to each other. In scan shift both run at 20 MHz with ``scan_en`` high, and ``scan_en`` and ``test_mode``
are held low in functional operation. The block's ``sclk`` tree has an insertion delay of at most 3.5 ns, which the
chip's tree must balance.

.. list-table:: Mean clock arrival at the block's registers, release run
   :header-rows: 1

   * - clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``sclk``
     - 3.07 ns
     - 1.72 ns
     - 1.15 ns
   * - ``hclk``
     - 2.42 ns
     - 1.33 ns
     - 0.89 ns

The chip balances its trees against these arrivals, which the Liberty models carry in their arcs. The arrivals are
the sign-off's ``clock_arrival`` figures of the layout. The latest
``sclk`` pin, macros' clock pins included, is reached after 3.26 ns at ss, and the skew over them is 0.45 ns (the
project's clock report). Releases 1.5 and 1.6 had 3.41 ns and 0.43 ns, and release 1.4 3.10 ns and 0.28 ns. The tree is built from the kit's two largest clock
buffers down to the clock units. Its latency follows the placement inside the block, so a later release of the same
footprint can move these arrivals by about half a nanosecond.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - driver assumed
     - load assumed
   * - sample bus
     - sclk
     - 5.1 ns
     -
     - ``sky130_fd_sc_hd__buf_2``
     -
   * - host link inputs
     - hclk
     - 9 ns
     -
     - ``sky130_fd_sc_hd__buf_4``
     -
   * - host link outputs
     - hclk
     -
     - 10 ns
     -
     - 30 fF
   * - scan, shift mode
     - sclk or hclk by chain
     - 10 ns
     - 10 ns
     - ``sky130_fd_sc_hd__buf_4``
     - 30 fF

The delays are referred to the clock as it arrives at the block's registers, at the register nearest the mean
arrival.

``srst_n`` and ``hrst_n`` are active low, asserted asynchronously and released inside the block through
synchronizers. Each must be held low for at least two cycles of its own clock (20 ns for ``srst_n`` at 100 MHz,
25.6 ns at 78.125 MHz, and 40 ns for ``hrst_n``), and either may be pulsed alone at any time. ``test_mode`` passes both resets straight through to the
flip-flops. No port accepts a transfer while its own domain is in reset. After ``srst_n`` falls, ``host_in_ready``
falls at the second rising edge of ``hclk``, and a status request or commit taken before then is dropped or undone by
the reset (Vanilla-PFS interface, sections Resets and Ordering).

The chip's test controller must follow the order that Vanilla-PFS specification, section Clocks and resets, gives
for scan. ``test_mode`` is high before ``scan_en`` first rises and until after it last falls, and ``srst_n`` and
``hrst_n`` stay high through shift and capture. Both clocks run together while the chains shift, and each capture
cycle clocks one domain only, because the paths between the domains have no hold check. ``scan_en`` changes within 0
to 10 ns after a test clock's edge. To leave test mode the controller lowers ``scan_en``, asserts both resets, lowers
``test_mode`` while they are asserted and then releases them with the clocks running. The memories' contents after a
scan test are undefined.

Every crossing between ``sclk`` and ``hclk`` lies inside the block. Each is bounded by the block's constraints to one
sclk period (10.0 ns; the profile FIFO's write-pointer Gray bits 5.0 ns) without regard to clock latency and has no
hold check, so the chip's trees do not change it. The func mode's constraints also hold each reset's clear into the
other domain ahead of the reset pins of the registers whose crossing bits it blocks, with data checks whose ends both
lie inside the block (Vanilla-PFS specification, section Clocks and resets).
Every port is timed against one clock, the scan ports against the clock of their own chain. The chip must treat
``sclk`` and ``hclk`` as asynchronous.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's met5 straps, which run across the block to within 11.5 um of its
edges and through which the chip's grid feeds the block. The straps cross the macros and the bands. The eight macros
are budgeted at 8 mW each (4.4 mA at 1.80 V), and the standard cells' power comes from the activity of the workload
testbench run. The block draws 124.2 mW at tt_025C_1v80 on that workload at 100 MHz, the budget included (release
1.7's layout in a partial sign-off run; the release run's figure is in the README), and 112.8 mW at 78.125 MHz (own
report on the same layout). The macros' ``clk0`` pins take clock edges only
in cycles in which port 0 is selected, and their ``clk1`` pins only during the clear after a reset.

The block is held to a static drop of 3% of the supply per rail (54 mV at 1.80 V), measured from its met5 pins. It is
one flat level and takes that whole limit. In the chip the drop of the chip's grid up to those pins adds to the
block's, so a limit on the total drop at the cells must be shared out between the chip's grid and the block.

The sign-off feeds every strap along its whole length. The chip can reach met5 only at the block's edges, so it must
join each of the 83 ``VDD`` and 83 ``VSS`` straps at both of its ends. The straps of the upper arm run from x = 11.5
to 3,645.5 and are joined at the left and right edges. Those of the lower arm start at x = 1,830.1, 1.6 um inside the
notch's vertical edge, and are joined there and at the right edge. The LEF leaves met5
open from each strap's end to the edge, so the chip's straps can be drawn in to meet it. The five short ``VSS``
stripes over the upper macro row (y = 2,260.1 to 2,261.7) are fed through the grid and need no connection.

.. list-table:: Static drop, from the release runs and the run record Edge-fed supply drop
   :header-rows: 1

   * - feed
     - ``VDD``
     - ``VSS``
     - worst place
   * - every strap along its length (sign-off, release 1.7 run)
     - 0.034%, 0.61 mV (worst rail)
     -
     - the macros
   * - strap ends on every edge (release 1.7 layout, ``make edge-ir``)
     - 0.310%, 5.57 mV
     - 0.295%, 5.30 mV
     - ``clkbuf_leaf_14_sclk``, x = 1,796.5, y = 1,710.9
   * - strap ends on every edge (release 1.3 layout, ``make edge-ir``)
     - 0.301%, 5.42 mV
     - 0.288%, 5.19 mV
     - ``clkbuf_leaf_89_sclk``, x = 1,714.0, y = 1,743.5
   * - strap ends on every edge (release 1.1 layout, ``make edge-ir``)
     - 0.301%, 5.42 mV
     - 0.294%, 5.29 mV
     - ``u_fold.g_lane[2].u_lane.u_sram_high``, x = 2,233.5, y = 2,042.6
   * - strap ends, the lower arm from the right edge only (layout of ``64c5404``)
     - 0.358%, 6.45 mV
     - 0.347%, 6.24 mV
     - ``u_fold.g_lane[2].u_lane.u_sram_low``, x = 2,233.5, y = 1,387.1

Fed at the strap ends, the drop is largest in the middle of the upper arm (in the channel on releases 1.3 and 1.7), where a strap lies farthest from both of
its ends. The notch's edge can be left unjoined if the front-end block leaves the chip no way to it. The chip's grid
adds its own drop up to the strap ends. With that feed the vias between the outer macros' rings and the met5 straps
carry the most current, up to 3.05 mA through two cuts (1.5 mA a cut) on the release 1.1 layout and 2.73 mA (1.36 mA
a cut) on release 1.7's, under the kit's
average limit of 2.49 mA per cut. The sign-off does not judge current density, and these figures come from the current files of the run record.

Metal fill
----------

The GDS has no metal density fill, and the block's sign-off does not check density. Fill is left to the chip, because
the density windows at the block's edges, over the notch and over the bands take in the chip's own metal, and the
bands must stay free of the block's met4. The chip fills the block's area together with the rest of the die and checks
density on the merged layout.

The kit's density deck holds, for each layer, a least share of the area clear of that layer's metal, over the whole
boundary and not in windows. ``make density`` runs it on the block's GDS within its own boundary, so that the chip
knows how much metal the block brings. On release 1.7's GDS every layer is well inside its limit:

.. list-table:: Metal density within the block's boundary, release 1.7 GDS
   :header-rows: 1

   * - layer
     - metal
     - least clear area
   * - li1
     - 14.4%
     - 40%
   * - met1
     - 20.7%
     - 40%
   * - met2
     - 10.0%
     - 40%
   * - met3
     - 4.2%
     - 40%
   * - met4
     - 8.7%
     - 40%
   * - met5
     - 23.1%
     - 24%

Hand-off views
--------------

``make handoff`` builds the views of release 1.7 into ``build/pfs/handoff``, with the timing models at sclk 10.0 ns
for both modes. Release 1.6's views build from its own commit with ``make eco-build``, into ``build/eco/handoff``. Each timing model is written in
a session of its own, with one corner loaded, from the committed constraints of its mode without their
``set_driving_cell`` lines, and reads the parasitics of its own corner. The sign-off pairs the slow corner with the
kit's maximum RC rules and the fast corner with the minimum ones, and the SPEF files follow it.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - corner and mode
     - made by
     - left out, and how the chip allows for it
   * - GDS
     - ``pfs.gds``
     -
     - the final DEF streamed with the kit's layer map, macros merged
     - metal fill, which the chip adds (see Metal fill)
   * - LEF
     - ``pfs.lef``
     -
     - ``flow/abstract.tcl``, from the final database
     - the L as an outline (see Outline), and the block's metal on each pin's net in the antenna areas
   * - Liberty
     - ``pfs_ss_100C_1v60.lib``
     - ss_100C_1v60 with maximum RC, func
     - ``flow/timing_model.tcl`` with ``pfs_rcmax.spef``
     - the crossing bounds, which lie inside the block (see Clocks and resets), and the drivers that the block's
       constraints assume, which the chip replaces with its own
   * - Liberty
     - ``pfs_ff_n40C_1v95.lib``
     - ff_n40C_1v95 with minimum RC, func
     - ``flow/timing_model.tcl`` with ``pfs_rcmin.spef``
     - as for ss
   * - Liberty
     - ``pfs_shift_ss_100C_1v60.lib``
     - ss_100C_1v60 with maximum RC, shift
     - ``flow/timing_model.tcl`` with ``pfs_rcmax.spef``
     - as for ss in the func mode
   * - Liberty
     - ``pfs_shift_ff_n40C_1v95.lib``
     - ff_n40C_1v95 with minimum RC, shift
     - ``flow/timing_model.tcl`` with ``pfs_rcmin.spef``
     - as for ss in the func mode
   * - netlist
     - ``pfs.v``
     -
     - written from the final database, scan chains stitched
     - fill and tap cells, which carry no logic
   * - SPEF
     - ``pfs_rcmax.spef``, ``pfs_rcnom.spef``, ``pfs_rcmin.spef``
     - maximum, nominal and minimum RC
     - extraction of the final database with the kit's rules for each
     - nothing; in flat timing each file is read at its own corner, with the block's instance as its path
   * - SDC
     - ``pfs_func.sdc``, ``pfs_shift.sdc``
     - func, shift
     - written after the clock tree, from the committed constraints
     - nothing; the port delays refer to registers inside the block, so they serve the block alone
   * - product rules report
     - ``product_rules.rpt``
     -
     - the project's product-rules check on the final database
     -
   * - spare cells
     - ``pfs_spares.csv``
     -
     - ``flow/handoff.tcl``, from the final database
     - nothing; each spare's instance, master, lower-left corner in um, orientation and state (``free`` or ``used``
       by a mend)
   * - scan order
     - ``pfs_scan_order.csv``
     -
     - ``tests/scan_chains.py``, from the hand-off netlist
     - nothing; each chain's flip-flops by position, 0 next to ``scan_in``

There is no typical-corner model. The chip's typical analysis, power among it, takes the netlist with
``pfs_rcnom.spef``.

In the models the setup and hold checks of the inputs include the block's derates (5%, and 10% on the SRAMs), and the
clock-to-output arcs do not. The chip derates the outputs as it derates its own cells, and takes the input checks as
they stand. The arcs include the block's clock tree, and the chip's tree must balance it.

The functional models have no arcs on ``scan_en`` and ``test_mode``, which the functional constraints hold low, so
the chip must hold both low in functional operation. A high ``scan_en`` opens every clock gate of the block as well
as selecting the scan inputs. In the shift model ``scan_en`` has setup and hold against both clocks, at every scan
flip-flop and at every clock gate's test pin, and each reset is checked against both clocks, because ``test_mode``
takes the resets straight to the flip-flops of both domains.

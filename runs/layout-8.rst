Release 1.7 layout
==================

Release 1.7 is laid out anew from its RTL in release 1.2's footprint, with release 1.5's floorplan, macros, grid,
met4 bands, clock units and 49 spare groups. One change was made against the global route's overflow, and the clock
tree was built on three starts of the placer. Every figure here is from the working build of ``917bc03`` (the same
netlist, 31,138 logic cells, with every run) unless a row says otherwise.

Congestion
----------

Global routing had ended 16 gcell edges over their adjusted capacity since release 1.4, one track each, with free
tracks for detailed routing. On release 1.5's map (its ``congestion.rpt``) 15 of the 16 are horizontal, 12 on met1
and 3 on met3, and all lie in the fold channel between the two macro rows: 13 under row 1 of column 2 from x = 2,284
to 2,491 um and y = 1,711 to 1,835 um, two in gap 1-2 at x = 1,766 to 1,780 um, and one beside them. The nets that
cross those edges are the fold's control, the sub-integration counters, the predictor's counts and the host side's
model words, which run between the fold logic under column 2 and the predictor and host logic in gap 2-3.

Counting the nets whose pins span x = 2,425 um by the height of their middle pin showed the cause. In each 13.8 um
band of the channel's upper half (y = 1,738 to 1,821 um) 33 to 43 such nets cross, against 6 to 26 in the lower
half. The cells that drive them sit under row 1, where the repaired placement reached 70 to 87% in 27.6 um bins,
while the global target is 60%.

The change holds the channel's upper 110 um, from gap 1-2 to the right edge of column 2, to 50% density in global
placement (``flow/macros.tcl``, section upper channel over column 2). A placement blockage with a density limit
counts the taps under it as misplaced in legalization, so ``flow/place.tcl`` removes it after global placement. On
the same netlist and three starts of the placer, at global route:

.. list-table:: Global route, func mode at ss_100C_1v60 on the tool's estimate
   :header-rows: 1

   * - start
     - overflow without the limit
     - overflow with it
     - setup without
     - setup with
   * - default
     - 5 edges
     - 3 edges
     - +0.524 ns
     - +0.938 ns
   * - 2
     - 9 edges
     - 7 edges
     - +0.676 ns
     - +0.510 ns
   * - 3
     - 12 edges
     - 4 edges
     - +1.078 ns
     - +0.809 ns

The cell area in the held band fell from 48.8% to 23.0% on the default start (taps included), and that of the
channel below it rose from 36.4% to 44.1%. The placer keeps the band lighter than the limit asks. Setup at global
route is about as before (mean +0.75 ns against +0.76 ns), and the overflow fell on every start. The three edges left on
the released layout are horizontal, at the foot of the held band in gap 1-2 (x = 1,684 and 1,739 um, y = 1,656 to
1,697 um) and at the mouth of gap 2-3 (x = 2,546 um, y = 1,684 um), one track each with free tracks.

The first layouts of release 1.7's RTL without the change had 5 edges on the default start, not release 1.5's 16: the
placement moves with every change of the netlist, so the change was judged over the three starts, not on one.

Clock tree on three starts
--------------------------

Each start was taken to the final stage with 4 threads (the default start gave the same final DEF with 8), and the
project's clock report read each final database:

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
     - 45
     - 3 edges
     - 0.453 ns
     - 3.257 ns
     - 0.302, 2.605 ns
     - +1.011, +1.908 ns
     - +0.142 ns
   * - 2
     - 53
     - 7 edges
     - 0.523 ns
     - 3.409 ns
     - 0.280, 2.433 ns
     - +0.526, +1.731 ns
     - +0.141 ns
   * - 3
     - 50
     - 4 edges
     - 0.448 ns
     - 3.306 ns
     - 0.284, 2.438 ns
     - +0.796, +1.648 ns
     - +0.140 ns

All three starts meet the skew limit of 0.6 ns and the insertion limit of 3.5 ns. The released layout is the default
start. Release 1.5's start 2 had missed the insertion limit at 3.746 ns; on release 1.7's netlist its latest sink is
``u_predict.offset[285]`` at 3.409 ns.

Spare groups
------------

The spare groups are placed by release 1.5's procedure (Vanilla-PFS specification, section Spare cells): a grid at
the reach's pitch over the logic, and a group added wherever a logic cell is still farther than the cover distance.
The count follows the placement. Release 1.5's three starts gave 49, 47 and 52 groups, and release 1.7's give 45, 53
and 50; without the density limit the default start gave 50. The released layout has 45 groups (28 on the grid and
17 added, 675 cells), and the project's spare check finds every one of 31,138 logic cells within 217.2 um of a group,
against the limit of 230 um. The procedure was not changed, because the reach is met.

Worst paths at ss
-----------------

Read by ``make paths`` on the released layout with the extraction of a partial sign-off run of the same database
(``signoff run signoff/pfs.toml --only frozen,slack,clocks,power,ir``), which gave setup +1.071 ns in the func mode at
ss_100C_1v60 with sclk at 10.0 ns, hold +0.135 ns at ff_n40C_1v95 and +0.542 ns at ss, and shift-mode setup +1.546 ns at ss:

.. list-table:: Func mode, setup at ss_100C_1v60 (``paths/func_setup_ss.txt``)
   :header-rows: 1

   * - slack
     - from, to
     - clock to Q
     - cells
     - capture latency
     - endpoint
   * - +1.070 ns
     - filter bank to filter bank
     - 0.644 ns
     - 7.184 ns
     - 2.790 ns
     - ``u_pfb.f_re[11]``
   * - +1.116 ns
     - FFT to FFT
     - 0.810 ns
     - 7.087 ns
     - 2.835 ns
     - ``u_fft.low_part[0][23]``
   * - +1.124 ns
     - FFT to detector
     - 0.665 ns
     - 6.843 ns
     - 2.737 ns
     - ``u_detect.low_part[1][17]``
   * - +1.151 ns
     - filter bank to filter bank
     - 0.710 ns
     - 6.941 ns
     - 2.803 ns
     - ``u_pfb.product_re[1][16]``

The worst paths are the filter bank's and the FFT's multiply-adds and the FFT's output into the detector, as in
release 1.5. The worst hold paths at ff are register-to-register paths inside the filter
bank's tap store, the predictor and the register file (+0.135 to +0.137 ns).

.. image:: layout-8.png
   :width: 600

Routed layout of release 1.7 (cells blue, SRAMs red, clock trunks orange, reserved met4 bands green, taps grey, spare
groups magenta). The held band is the lighter strip under the upper macro of column 2.

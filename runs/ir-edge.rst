Edge-fed supply drop
====================

The sign-off's drop check feeds every met5 strap of the block along its whole length, and gives 0.06% per rail. The
chip's grid can reach met5 only at the block's edges, so the check was run again with the feed points at the strap
ends alone. This is an analysis of how the chip connects the block. The block's limit of 3% per rail and the
sign-off's own configuration are unchanged.

``signoff/pfs-edge.toml`` includes ``signoff/pfs.toml`` and adds only the feed points under ``[power] sources``. Each
strap that ends within the core's margin (11.5 um) of an edge gets a point half a strap width inside that end, 166
points for each rail. ``flow/edge_sources.tcl`` writes them from the final database, run in the layout tool with
``PFS_RESULTS`` naming the build folder and ``PFS_EDGE_SOURCES`` the file to write. The straps of the upper arm are
fed at x = 12.3 and 3,644.7, and those of the lower arm at the notch's edge (x = 1,829.88 for ``VDD`` and 1,830.90 for
``VSS``) and at 3,644.7. The five short ``VSS`` stripes over the upper macro row are not fed. The configuration needs
no pending list. A third run used a copy of it without the 41 ``VDD`` and 42 ``VSS`` points at the notch's edge, to
see what that edge is worth.

The three runs were made from commit ``a4c4509`` with this change, on the final layout then in ``build/pfs`` (its
DEF's SHA-256 begins ``bfb5926f3fa5``), which was the same at the start and end of each run. They ran side by side and
took 495, 497 and 509 s. An earlier pair of runs straddled a rebuild of that layout and was repeated. Its edge-fed
figure, on the layout before, was 0.552%.

::

   signoff run signoff/pfs.toml --only ir -v --out build/signoff/h-default2
   signoff run signoff/pfs-edge.toml --only ir -v --out build/signoff/h-edge2

   PASS  ir           2 of 2 items passed, 493 s
           pass drop/VDD: 0.060667 % (at most 3), 1.09 mV at u_fold.g_lane[0].u_lane.u_sram_low.u_macro (438.61, 1387.13)
           pass drop/VSS: 0.054111 % (at most 3), 0.974 mV at u_fold.g_lane[0].u_lane.u_sram_high.u_macro (438.61, 2042.63)
           note: static, with ideal supplies: VDD over its 83 pin shapes on met5; VSS over its 88 pin shapes on met5

   PASS  ir           2 of 2 items passed, 495 s
           pass drop/VDD: 0.55283 % (at most 3), 9.95 mV at u_fold.g_lane[2].u_lane.u_sram_high.u_macro (2233.53, 2042.63)
           pass drop/VSS: 0.54067 % (at most 3), 9.73 mV at u_fold.g_lane[2].u_lane.u_sram_high.u_macro (2233.53, 2042.63)
           note: static, with ideal supplies: VDD at the 166 points of power.sources; VSS at the 166 points of power.sources

   without the notch's edge:
           pass drop/VDD: 0.592 % (at most 3), 10.7 mV at u_fold.g_lane[2].u_lane.u_sram_low.u_macro (2233.53, 1387.13)
           pass drop/VSS: 0.56433 % (at most 3), 10.2 mV at u_fold.g_lane[2].u_lane.u_sram_high.u_macro (2233.53, 2042.63)

Each run took the same power, 146 mW at the typical corner (the workload and 8 mW for each macro).

.. list-table:: Static drop
   :header-rows: 1

   * - feed
     - points, ``VDD`` and ``VSS``
     - ``VDD``
     - ``VSS``
   * - every strap along its length (sign-off)
     - 83 and 88 pin shapes
     - 0.061%, 1.09 mV
     - 0.054%, 0.97 mV
   * - strap ends on every edge
     - 166 and 166
     - 0.553%, 9.95 mV
     - 0.541%, 9.73 mV
   * - strap ends, without the notch's edge
     - 125 and 124
     - 0.592%, 10.66 mV
     - 0.564%, 10.16 mV

With every strap fed along its length, the worst places are the macros themselves, equal in all four lanes (the
lower row on ``VDD``, the upper row on ``VSS``). Fed at the ends, the drop is largest in the middle of the upper arm,
where a strap lies farthest from both of its ends. The worst places there are the upper macros of lanes 2 and 1
(x = 2,233.5 and 1,378.8, y = 2,042.6, 9.95 and 9.87 mV on ``VDD``), and the worst standard cell is
``clkbuf_9_12__f_sclk`` at (1,845.1, 1,993.8) with 9.23 mV. The lower arm drops no more than 1.97 mV. Without the
notch's edge the lower arm reaches 4.76 mV, and the worst place moves to the lower macro of lane 2.

The edge-fed drop is under a fifth of the 3% limit, so the block's grid needs no change for it. The chip must join
each of the 83 straps of each rail at both of its ends: at the left and right edges for the upper arm, and at the
notch's edge and the right edge for the lower arm. The notch's edge is worth 0.04 percentage points, so the lower arm
can be fed from the right edge alone if the front-end block leaves no way there. The chip's own drop up to the strap
ends comes on top of these figures.

Current density is not judged by the sign-off. It was read from each run's ``ir/VSS.current.csv`` and
``ir/VDD.current.csv`` against the technology LEF's average limits. Fed at the ends, four ``VSS`` via4 cuts carried
more than the 2.49 mA allowed for one cut: 3.03 mA at (99.3, 1,384.5), 2.82 mA at (3,513, 1,384), 2.73 mA at (99,
2,037) and 2.71 mA at (3,513, 2,037). Each was a single-cut via (``via5_6_1740_1600_1_1_1600_1600``) where a met5
strap crosses the side of an outer macro's met4 ring nearest the edge, and without the notch's edge the worst rose to
3.35 mA. With every strap fed along its length the largest via4 current was 1.96 mA. A cut is 0.8 um with 0.8 um
between cuts and 0.31 um of met5 round them, so two cuts across a strap need it wider than 2.7 um.

Wider met5 straps
-----------------

The met5 straps were widened from 1.6 um to 3.2 um at the same pitch, which gives every via onto a macro ring two
cuts. The flow was run again on commit ``64c5404`` with that change, the feed points were written again by ``make
edge-ir`` (the lower arm's straps now start at x = 1,830.1 um, after the notch-edge change of ``runs/route-2.rst``),
and the drop check was run with them:

::

   PASS  ir           2 of 2 items passed
           pass drop/VDD: 0.34867 % (at most 3), 6.28 mV at u_fold.g_lane[2].u_lane.u_sram_high.u_macro (2233.53, 2042.63)
           pass drop/VSS: 0.3405 % (at most 3), 6.13 mV at u_fold.g_lane[2].u_lane.u_sram_high.u_macro (2233.53, 2042.63)

.. list-table::
   :header-rows: 1

   * - strap ends on every edge
     - met5 1.6 um
     - met5 3.2 um
   * - drop, ``VDD`` / ``VSS``
     - 0.553% / 0.541%
     - 0.349% / 0.341%
   * - largest via4 current, ``VSS``
     - 3.03 mA, one cut
     - 3.59 mA, two cuts (1.80 mA a cut)
   * - largest via4 current, ``VDD``
     - 2.27 mA, one cut
     - 2.56 mA, two cuts (1.28 mA a cut)
   * - via4 cuts over 2.49 mA
     - 4
     - 0

The wider straps draw more current through the ring vias, because the straps' own resistance fell, but every cut now
stays under the limit. Without the notch's edge (a copy of the configuration without its 82 points there, run the
same way on the same layout) the drop is 0.358% on ``VDD`` and 0.347% on ``VSS``, at the lower macro of lane 2, and
the largest via4 current is 3.90 mA through two cuts (1.95 mA a cut). The whole sign-off on the final layout gives the figures fed along the straps.

Not run: the chip's grid, whose drop adds to these figures, and corners other than the typical one that the sign-off
uses for power. The wider-strap figures are of the layout that the release run at ``d82a9f8`` built again (the same DEF,
SHA-256 ``14a0936e455ac1ba...``); the earlier ones are of the layout before.

On the release layout of ``4075414`` (DEF SHA-256 ``eaf2741bdadebb6f...``), ``make edge-ir`` wrote the same feed
points and gave 0.348% on ``VDD`` and 0.340% on ``VSS``, at the upper macro of lane 2, in 309 s. Its largest via4
currents, read from the current files of that run, are 3.60 mA on ``VSS`` at (99.3, 1,384.5) and 2.56 mA on ``VDD``,
each through two cuts. The run without the notch's edge was not repeated on that layout.

On the release 1.1 layout (DEF SHA-256 ``5245e1a71667a64c...``, 120.6 mW), ``make edge-ir`` gave 0.301% (5.42 mV)
on ``VDD`` and 0.294% (5.29 mV) on ``VSS``, at the upper macro of lane 2, in 367 s. Its largest via4 currents, read
from the current files of that run, are 3.05 mA on ``VSS`` at (99.3, 1,384.5) and 2.17 mA on ``VDD`` at (102.7,
2,050.9), each through two cuts. The run without the notch's edge was not repeated.

On the release 1.7 layout (DEF SHA-256 ``52c3d9006b2204ba...``), ``make edge-ir`` from commit ``722bd4f`` wrote 166
feed points for each rail and gave 0.310% (5.57 mV) on ``VDD`` and 0.295% (5.30 mV) on ``VSS``, worst at the clock
buffer ``clkbuf_leaf_14_sclk`` (1,796.5, 1,710.9), in 1,501 s beside a CI run. Its largest via4 currents, read from
the current files of that run, are 2.73 mA on ``VSS`` at (99.3, 1,384.5) and 1.92 mA on ``VDD`` at (102.7, 2,050.9),
each through a via of two cuts (``via5_6_1740_3200_2_1_1600_1600`` in the DEF), so at most 1.36 mA a cut against
2.49 mA. The run without the notch's edge was not repeated.

Metal density
=============

The block carries no metal fill, and the sign-off's DRC does not judge density, so the chip's fill and density check
see the block's metal for the first time at the top. To tell the chip what the block brings, ``make density`` runs
the kit's density deck (``met_min_ca_density.lydrc`` of the kit's KLayout rules) on the final GDS. The deck takes the
area of the boundary layer (235/4) as the whole, and for each layer it requires a least share of that area clear of
the layer's metal and fill: 40% for li1 and met1 to met4, and 24% for met5. It has no windowed rule.
``tests/density_verdict.py`` reads the six ratios from the deck's log and the deck's report, and the target fails on a
missing ratio, a ratio outside 0 to 1, a ratio below its limit or any item in the report.

The run on release 1.7's GDS (DEF SHA-256 ``52c3d9006b2204ba...``) was made from the working tree of commit
``afa2e1e`` with the target added, in 114 s:

::

   layer  clear area  metal   least clear area
   li1        0.8565   14.4%  0.4
   m1         0.7930   20.7%  0.4
   m2         0.8998   10.0%  0.4
   m3         0.9584    4.2%  0.4
   m4         0.9126    8.7%  0.4
   m5         0.7689   23.1%  0.24
   density: pass

The boundary is the L itself (6.27 mm^2), not its bounding box, and the macros' own metal counts. met5 is the fullest
layer, because of the 3.2 um straps, and it still leaves three times its limit clear.

The spoiled case ``tests/cases/gds_met2_sheet.py`` covers the boundary with met2 on a copy of the GDS. On it the
target fails with ``density: m2: clear-area density 0.0000 below 0.4`` and the deck's own ``m2.pd.1d`` items. It runs
in ``make final-cases``, and ``make density`` runs in ``make signoff``.

Not checked: windowed density rules, of which the kit's KLayout decks hold only the capacitor (vpp) ones, and the
chip's own fill and density over the merged layout.

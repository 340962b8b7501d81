Runs
====

One row for each run that decided something. Timing is at ss_100C_1v60 unless noted. Area is the standard-cell
area without macros and taps. ``runs/signoff.csv`` is written by the sign-off command under ``make signoff
SIGNOFF_FLAGS=--record``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um^2)
   * - ``size.rst``
     - ``7546458``
     - synthesis, 8 and 16 channels
     - met (estimate)
     - 0
     -
     -
     -
     - 306,877 (16 channels)
   * - ``place-1.rst``
     - ``146028a``
     - detailed placement
     - +0.27
     - 0
     - +0.19
     - not routed
     -
     - 413,657
   * - ``route-1.rst``
     - ``c8c4af2``
     - routed, clock-trunk ECO
     - +0.097 (flow's timer)
     - 0
     - +0.087 (ff)
     - 6 edges, one track each
     - 103 router markers at the notch edges
     -
   * - ``signoff-1.rst``
     - ``e39b4b7``
     - whole sign-off, FAIL (drc, record)
     - +0.259
     - 0
     - +0.083 (ff)
     -
     - 7 (npc.2)
     - 429,422
   * - ``signoff-2.rst``
     - ``5655189``
     - whole sign-off, PASS
     - +0.042
     - 0
     - +0.080 (ff)
     -
     - 0
     - 429,750
   * - ``mutants.rst``
     - ``9c30164``
     - bench, mutants, coverage
     -
     -
     -
     -
     -
     -
   * - ``assertions.rst``
     - ``59c276a``
     - unknown-output check, clocks first
     -
     -
     -
     -
     -
     -
   * - ``scan-enable.rst``
     - ``c61d16a``, working tree
     - shift mode, timing of ``scan_en``
     - +2.508 (shift)
     - 0
     - +0.104 (ff)
     -
     -
     -
   * - ``timing-paths.rst``
     - ``c61d16a``, working tree
     - worst paths on extracted parasitics
     - +0.744
     - 0
     - +0.104 (ff)
     -
     -
     -
   * - ``route-2.rst``
     - ``db3b563``, working tree
     - final stage, four threads
     - +0.550 (flow's timer)
     - 0
     - +0.092 (ff)
     - 4 edges, one track each
     - 21 router markers, false class
     -
   * - ``ir-edge.rst``
     - ``64c5404``, working tree
     - drop fed at the strap ends
     -
     -
     -
     -
     -
     -
   * - ``release-1.rst`` (earlier release run)
     - ``213c41c``, ``d82a9f8``
     - whole sign-off, PASS
     - +0.698
     - 0
     - +0.082 (ff)
     - 4 edges, one track each
     - 0 (21 false router markers)
     - 430,846
   * - ``antenna-memory.rst``
     - ``7e1c7fc``
     - final stage, antenna and macro checks
     -
     -
     -
     -
     - 0 antenna violations
     -
   * - ``bench-8.rst``
     - ``1f05ca8``, working tree
     - bench at 8 channels, golden FAIL, then pass with the RTL fix
     -
     -
     -
     -
     -
     -
   * - ``route-3.rst``
     - ``2281625``, working tree
     - global route, placement trials
     - +0.645 (flow's timer)
     - 0
     - +0.116 (ff)
     - 22 edges, one track each
     - 21 router markers, false class
     -
   * - ``release-1.rst``
     - ``c04b626``, release ``4075414``
     - whole sign-off, PASS
     - +0.728
     - 0
     - +0.109 (ff)
     - 22 edges, one track each
     - 0 (21 false router markers)
     - 430,950
   * - ``power-1.rst``
     - ``c6d1af9``, ``21f17c2``, ``76a1077``
     - final stage, ``make power`` and the sign-off's power check
     - +0.573 (``76a1077``)
     - 0
     - +0.078 (ff)
     - 8 edges, one track each
     - 0 (21 false router markers)
     - 458,712
   * - ``route-4.rst``
     - ``c6d1af9`` to ``22e30e6``
     - global route, trials against the overflow
     - +0.416 (flow's timer)
     - 0
     - +0.110 (ff)
     - 40 edges before, 8 after, one track each
     - 21 router markers, false class
     -
   * - ``release-2.rst``
     - ``2aff8fa``, release ``a7bfb20``
     - whole sign-off, PASS
     - +0.573
     - 0
     - +0.078 (ff)
     - 8 edges, one track each
     - 0 (21 false router markers)
     - 458,712
   * - ``eco-1.rst``
     - ``1a3804f`` to ``4a528f7``
     - functional ECO of release 1.2 on the release 1.1 database, whole sign-off
     - +0.568
     - 0
     - +0.080 (ff)
     - not routed again globally (145 touched nets)
     - 0 (21 false router markers)
     - 459,551
   * - ``release-3.rst``
     - ``4a528f7``, release ``77233c8``
     - whole sign-off, PASS
     - +0.568
     - 0
     - +0.080 (ff)
     - 8 edges, one track each (release 1.1's global route)
     - 0 (21 false router markers)
     - 459,551
   * - ``speed-1.rst``, trial
     - ``557d7c9``
     - placement, release 1.2 RTL at 10.0 ns
     - -1.627 (scan ports), -0.607 internal
     -
     -
     -
     -
     -
   * - ``speed-1.rst``, synthesis margin
     - ``5b9ef8e`` (working tree)
     - final stage, flow's estimate
     - +1.241
     - 0
     - +0.082 (ff)
     - 23 edges
     - 21 false router markers
     -
   * - ``speed-1.rst``, gated ``clk0``, split predictor gates, strips beside column 2
     - ``cee930f``
     - final stage, flow's estimate
     - +1.037
     - 0
     - +0.151 (ff)
     - 3 edges, one track each
     - 21 false router markers
     -
   * - ``release-4.rst``
     - ``6992226``, release ``c647ace``
     - whole sign-off, PASS
     - +1.069
     - 0
     - +0.146 (ff)
     - 3 edges, one track each
     - 0 (21 false router markers)
     - 476,852
   * - ``clock-1.rst``, release 1.3's floorplan, default start
     - ``2097ed3``
     - final stage, flow's estimate
     - +0.890
     - 0
     - +0.140 (ff)
     - 5 edges, one track each
     - 21 false router markers
     -
   * - ``clock-1.rst``, release 1.3's floorplan, start 2
     - ``2097ed3`` (working tree)
     - final stage, flow's estimate
     - +0.835
     - 0
     - +0.150 (ff)
     - 39 edges
     - 21 false router markers
     -
   * - ``clock-1.rst``, release 1.3's floorplan, start 3
     - ``2097ed3`` (working tree)
     - final stage, flow's estimate
     - +0.423
     - 0
     - +0.101 (ff)
     - 3 edges
     - 21 false router markers
     -
   * - ``clock-1.rst``, four area trunks, release 1.3's floorplan
     - ``2097ed3`` (working tree)
     - tree stage, not kept
     -
     -
     -
     - not routed
     -
     -
   * - ``clock-1.rst``, column 2's row-2 macro MX, default start
     - ``d53f91c``
     - final stage, flow's estimate
     - +1.252
     - 0
     - +0.153 (ff)
     - 22 edges, one track each
     - 21 false router markers
     -
   * - ``clock-1.rst``, MX, start 2
     - ``d53f91c``
     - final stage, flow's estimate
     - +1.014
     - 0
     - +0.148 (ff)
     - 25 edges
     - 21 false router markers
     -
   * - ``clock-1.rst``, MX, start 3
     - ``d53f91c``
     - final stage, flow's estimate
     - +1.117
     - 0
     - +0.110 (ff)
     - 7 edges
     - 21 false router markers
     -
   * - ``clock-1.rst``, record run
     - ``d53f91c``
     - whole sign-off, PASS
     - +1.320
     - 0
     - +0.150 (ff)
     - 22 edges, one track each
     - 0 (21 false router markers)
     - 473,901
   * - ``release-5.rst``
     - ``d53f91c``, release ``6b749d4``
     - whole sign-off, PASS
     - +1.320
     - 0
     - +0.150 (ff)
     - 22 edges, one track each
     - 0 (21 false router markers)
     - 473,901
   * - ``clock-2.rst``, units driving flip-flops, default start
     - ``8845557``
     - final stage, flow's estimate
     - +0.998
     - 0
     - +0.103 (ff)
     - 10 edges
     - 21 false router markers
     -
   * - ``clock-2.rst``, units driving flip-flops, start 2
     - ``8845557``
     - final stage, flow's estimate
     - +0.899
     - 0
     - +0.144 (ff)
     - 13 edges
     - 21 false router markers
     -
   * - ``clock-2.rst``, units driving flip-flops, start 3
     - ``8845557``
     - final stage, flow's estimate
     - +0.954
     - 0
     - +0.106 (ff)
     - 5 edges
     - 21 false router markers
     -
   * - ``clock-2.rst``, units with drivers, default start
     - ``90dac3a``
     - final stage, flow's estimate
     - +1.022
     - 0
     - +0.140 (ff)
     - 28 edges
     - 21 false router markers
     -
   * - ``clock-2.rst``, units with drivers, start 2
     - ``90dac3a``
     - stopped in the clock-trunk reroute
     -
     -
     -
     - 36 edges
     -
     -
   * - ``clock-2.rst``, units with drivers, start 3
     - ``90dac3a``
     - final stage, flow's estimate
     - +0.851
     - 0
     - +0.145 (ff)
     - 9 edges
     - 21 false router markers
     -
   * - ``spares-1.rst``, x2 spares, default start
     - ``90dac3a`` and the spares in the working tree
     - final stage, flow's estimate
     - +1.459
     - 0
     - +0.140 (ff)
     - 24 edges
     - 21 false router markers
     -
   * - ``spares-1.rst``, x4 spares, slew aim 0.25 ns, default start
     - ``74e85ce``
     - final stage, flow's estimate
     - +0.863
     - 0
     - +0.140 (ff)
     - 17 edges
     - 21 false router markers
     -
   * - ``spares-1.rst``, x4 spares, slew aim 0.25 ns, start 2
     - ``74e85ce``
     - stopped in the clock-trunk reroute
     -
     -
     -
     - 29 edges
     -
     -
   * - ``spares-1.rst``, x4 spares, slew aim 0.25 ns, start 3
     - ``74e85ce``
     - final stage, flow's estimate
     - +0.768
     - 0
     - +0.103 (ff)
     - 3 edges
     - 21 false router markers
     -
   * - ``spares-1.rst``, x4 spares, slew aim 0.3 ns, default start
     - ``74e85ce`` with the aim of ``b19fdf5``
     - final stage, flow's estimate
     - +0.808
     - 0
     - +0.140 (ff)
     - 23 edges
     - 21 false router markers
     -
   * - ``clock-2.rst``, release sources, default start
     - ``b19fdf5``
     - hand-off views, flow's estimate
     - +1.033
     - 0
     - +0.139 (ff)
     - 16 edges
     - 21 false router markers
     -
   * - ``clock-2.rst``, release sources, start 2
     - ``b19fdf5``
     - hand-off views, flow's estimate
     - +0.852
     - 0
     - +0.138 (ff)
     - 23 edges
     - 21 false router markers
     -
   * - ``clock-2.rst``, release sources, start 3
     - ``b19fdf5``
     - hand-off views, flow's estimate
     - +1.105
     - 0
     - +0.140 (ff)
     - 6 edges
     - 21 false router markers
     -
   * - ``release-6.rst``
     - ``f8f28ca`` (record), release ``3045774``
     - whole sign-off, PASS
     - +1.098 (shift), +1.152 (func)
     - 0
     - +0.134 (ff)
     - 16 edges
     - 0 (21 false router markers)
     - 503,676
   * - ``metal-1.rst``, first edit, x1 decode nets out to group 43
     - ``c14e14b`` with the edit in the working tree
     - metal-only ECO routed, tool's extraction
     - +0.372
     - 0
     - +0.139 (ff)
     - unchanged
     - 0 new router markers; 2 nets over the slew limit
     -
   * - ``metal-1.rst``, second edit, one x1 decode net
     - ``c14e14b`` with the edit in the working tree
     - metal-only ECO routed, tool's extraction
     - +1.033
     - 0
     - +0.139 (ff)
     - unchanged
     - 0 new router markers; 3 nets over the slew limit
     -
   * - ``metal-1.rst``, kept edit
     - ``a9bff96``
     - metal-only ECO routed, sign-off's frozen, equiv, rtl, slack and electrical checks
     - +1.152 (func, sign-off)
     - 0
     - +0.134 (ff, sign-off)
     - unchanged
     - 0 new router markers
     - 503,676 (no cell added)
   * - ``release-7.rst``
     - ``30ad2cd`` (record), release ``255052f``
     - whole sign-off of the metal-only ECO, PASS
     - +1.098 (shift), +1.152 (func)
     - 0
     - +0.134 (ff)
     - 16 edges (release 1.5's)
     - 0 (21 false router markers)
     - 503,676
   * - ``layout-8.rst``, release 1.7's RTL without the density limit, default start
     - release 1.7's RTL with the flow of ``4b98fc3``, before the limit
     - global route, tool's estimate
     - +0.524
     - 0
     - +0.450
     - 5 edges
     -
     -
   * - ``layout-8.rst``, density limit, default start (released)
     - ``917bc03``
     - final, own clock report; sign-off partial run
     - +1.071 (func, sign-off)
     - 0
     - +0.135 (ff, sign-off)
     - 3 edges
     - 0 (21 false router markers)
     -
   * - ``layout-8.rst``, density limit, start 2
     - ``917bc03``, ``PLACE_SEED=2``
     - final, own clock report
     - +0.526 (func, flow's)
     - 0
     - +0.141 (ff, flow's)
     - 7 edges
     -
     -
   * - ``layout-8.rst``, density limit, start 3
     - ``917bc03``, ``PLACE_SEED=3``
     - final, own clock report
     - +0.796 (func, flow's)
     - 0
     - +0.140 (ff, flow's)
     - 4 edges
     -
     -
   * - ``release-8.rst``
     - ``0976cc2`` (record), release ``58a612e``
     - whole sign-off, PASS
     - +1.071 (func), +1.546 (shift)
     - 0
     - +0.135 (ff)
     - 3 edges
     - 0 (21 false router markers)
     -
   * - ``signoff-after-1.7.rst``
     - ``00cfff4``
     - whole sign-off, PASS, with the added own reports
     - +1.071 (func), +1.546 (shift)
     - 0
     - +0.135 (ff)
     - 3 edges
     - 0 (21 false router markers)
     -
   * - ``faults-1.8.rst``
     - ``0b160aa`` (failing), ``516df67`` (passing)
     - bench, four extended runs
     -
     -
     -
     -
     -
     -
   * - ``release-9.rst``
     - ``516df67`` (record, not a release)
     - whole sign-off, stopped in faults; sdc open on tool rows; clear-order FAIL
     - +0.973 (func), +1.340 (shift)
     - 0
     - +0.134 (ff)
     - 3 edges
     - 0 (21 false router markers)
     -
   * - ``ci-1.rst``
     - ``2d5bceb``
     - CI with mutants and coverage, 721 s, exit status 0
     -
     -
     -
     -
     -
     -
   * - ``signoff-after-1.8.rst``
     - ``2d1162f`` (record, not a release)
     - whole sign-off; faults 23 of 23; sdc open on tool rows; clear-order FAIL
     - +0.973 (func), +1.340 (shift)
     - 0
     - +0.134 (ff)
     - 3 edges
     - 0 (21 false router markers)
     -
   * - ``clear-order-1.rst``
     - ``ac90bad``, ``bc0c91a``
     - clear order on release 1.8's first layout and on the layout with the data checks
     - +0.592
     - 0
     - +0.134 (ff)
     - 5 edges
     - 0 (21 false router markers)
     - 508,348
   * - ``signoff-clear-order.rst``
     - ``bc0c91a`` and ``58e6446`` (record, not a release)
     - whole sign-off; faults 23 of 23; sdc open on tool rows; every own report passes
     - +0.592 (func, ss), +0.267 (data check, ff), +0.440 (shift)
     - 0
     - +0.134 (ff)
     - 5 edges
     - 0 (21 false router markers)
     - 508,348

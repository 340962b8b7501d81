Global-route overflow at the mouth of gap 2-3
=============================================

Global routing still ends over the adjusted capacity, by one track on each edge that it names. On the release
layout of ``d82a9f8`` there were 4 such edges, and on the netlist of ``2281625``, whose only change is the first
start after an arm, there are 22. Detailed routing on both ends with the 21 false markers of the notch-edge pins
alone (``runs/route-2.rst``), so every edge found a track.

::

   d82a9f8:  grt: overflow 4 tracks on 4 gcell edges over their adjusted capacity
   2281625:  grt: overflow 22 tracks on 22 gcell edges over their adjusted capacity
             Violations left: 19 Short on met3, 2 Short on met4.

Cause
-----

The edges lie in two clusters. Sixteen are at the mouth of gap 2-3 (x = 2456 to 2580 um, y = 1587 to 1732 um),
where the detector bus turns out of the gap into the fold channel, and six are beside band 2 (x = 1594 to 1870 um,
y = 1656 to 1725 um). On the netlist of ``d82a9f8`` the per-layer usage showed the cause. At each edge over capacity
the upper layer of the same direction was already full (met3 at 10 of 10 tracks, met4 at 7 of 7), and the router
put the extra net on met1 or met2. Most nets there were two-pin repeater hops from timing repair, 50 to 580 um
long. Both clusters hold about half their area in cells, with 13.8 um bins at up to 100%, while the middle of lane
2 holds 19% and the lower arm beyond x = 2440 um is nearly empty. The mouth cluster is the sub-integration control
(616 cells of 962 on ``2281625``), with fold, prediction and host logic, and the band-2 cluster is the detector's
adders and the FFT's last stage.

The overflow sits on a tipping point. Three seeds of the global router gave 5 to 11 edges on the same placement, and
every change tried moved one-track overflows around these places instead of removing them.

Trials
------

Each trial was judged at global route after repair. None is kept.

.. list-table::
   :header-rows: 1

   * - netlist
     - change
     - edges over capacity
     - setup at ss / hold at ff
   * - ``d82a9f8``
     - none
     - 4
     - +0.509 / +0.105 ns
   * - ``d82a9f8``
     - cell density capped at 30% over both clusters in global placement
     - 8
     - +0.531 / +0.113 ns
   * - ``d82a9f8``
     - repeater hops of 100, 200 or 400 um and more held to met3 and met4
     - 4, 7, 7
     - at first route
   * - ``2281625``
     - none
     - 22
     - +0.645 / +0.116 ns
   * - ``2281625``
     - host, prediction and sub-integration logic in regions of the lower arm
     - 91 to 2,146
     - down to -0.179 ns
   * - ``2281625``
     - sub-integration control alone in a region of the lower arm, eight places and sizes
     - 11 to 504
     - +0.528 to +0.759 / +0.094 to +0.111 ns

About 220 nets join the sub-integration control to the fold. In the channel they crowd the mouth of gap 2-3, and
from the lower arm they climb gap 2-3 or the right margin and overflow at that passage instead. With the control
under column 3 the overflow fell to 11 edges, at the lower-left corner of the column-3 row-2 macro. Taken to the
final stage, that trial and its neighbour kept the false markers alone, but hold at ff ended at +0.087 ns, where the
flow repairs to 0.1 ns and the baseline keeps +0.121 ns, so neither was kept.

Open
----

The flow's own rule of no overflow before detailed routing is not met. Freeing vertical room beside the corners of
the row-2 macro of column 3, with a larger hold repair margin on the hclk paths of the host logic, was not tried.

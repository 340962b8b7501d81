Spare cells of release 1.5
==========================

Release 1.5 puts groups of spare cells into the base layout, so that a fault found after tape-out can be mended in
the metal layers alone (Vanilla-PFS specification, sections Spare cells and Metal-only ECO). This record gives the
mix, count and distribution, the reach check and one trial of the metal-only ECO procedure.

Mix and count
-------------

The first mix was the x2 sizes of the fixes that this logic would need, with a reach of 125 um derived from
``nand2_2``'s drive (58.5 fF at the 0.5 ns slew limit at ss_100C_1v60). Covering the logic at that reach took 131 to
134 groups of 13 cells, 1,703 to 1,742 spares, 5.5% of the 30,864 synthesized cells. The review of the change (rows
U1 to U24) found that count far from the intended 2%, the flop's state undefined with its reset tied high, no diode for
a mend that breaks an antenna rule, one inverter too few for a far stacked-gate mend, and a flop that no chain could
take. The released mix is the x4 sizes with three inverters, ``sdfrtp_4`` with every input tied low, and an open
``diode_2``: 15 cells and 151 sites a group. ``nand2_4`` reaches the slew limit at 104.6 fF, which gives a reach of
233 um, and the flow takes 230 um.

.. list-table:: Spares of the released layout (default start, record run of ``f8f28ca``)
   :header-rows: 1

   * - figure
     - value
   * - groups
     - 49, of which 29 on the lattice and 20 added where the lattice left logic farther than 215 um
   * - spare cells
     - 735, 2.4% of the 30,864 synthesized cells, 9,300 um^2 of cell area (0.15% of the core)
   * - worst distance from a logic cell to a group
     - 214.4 um, over 30,953 counted cells (reach 230 um)
   * - layout buffers and inverters beyond the reach, not counted
     - 95 of 13,357
   * - the other two starts
     - 47 and 52 groups

Every check of the flow passed with the spares in on the released layout: the product rules gave 0, 0 and 0, the
floorplan check counted the 49 spare flip-flops with their clocks on the ties and every other scan flop on the
chains, and the scan flush and the capture test passed on the final netlist. The equivalence check of the placed
netlist and the sign-off's equiv and rtl checks passed with the spares in.

Reach check
-----------

``make spare-reach`` checks on the routed database that every group is whole, fixed, tied and dont_touch as the
specification says, and measures the distance from every logic cell to the nearest group's centre. It fails on a
cell beyond 230 um. With the lower arm's groups removed (``tests/cases/spare_reach_lower_arm.tcl``) it fails with
thousands of cells beyond the reach, and it runs in ``make bad-inputs`` and in ``make signoff``.

Metal-only ECO trial
--------------------

The metal-only ECO script was tried once on a scratch copy of the first layout with spares, outside the release,
before any real use. That layout had the first mix of x2 spares (134 groups of 13 cells, a flop ``dfrtp_2`` with its
reset tied high), which the review replaced (rows U3, U6 and U7 of Vanilla-PFS design review), so the trial's
figures are those of that layout. One spare inverter was put into the path of ``host_out_data[0]``, a fault on purpose, so that the bench
and the equivalence check had to see it. Nothing of the trial goes into the release.

Start
~~~~~

The start is the spares layout's final database as built at ``2f568c7`` with the spare cells in the working tree,
copied into the trial's own folder with its DEF and netlist. Its place log gives 134 groups of 13 cells, 1,742 spare
cells in all, every logic cell within 110 um of a group. Its final DEF has SHA-256
``488017003859d1d9c1aefb288e7dfbe53414e903076a12ab60b562113fe458cd``.

The port ``host_out_data[0]`` is driven by the port inverter ``rebuffer1423`` at (3,616.5, 1,112.5), whose input
``net1422`` comes from ``rebuffer1422``. The nearest free inverter is ``spare_g38_inv_0``, 85.6 um from it along the
net. The edit file was::

    spare spare_g38_inv_0 sky130_fd_sc_hd__inv_2
    pin A net net1422
    load rebuffer1423/A

Routing
~~~~~~~

The script routed the tie net, ``net1422`` and the new output net in 24 s on 4 threads, with every other net
held::

    metal: 1 spares, 3 nets to route: spare_g38_lo net1422 spare_g38_inv_0_Y
    metal: 46182 other nets held as special wiring, 1 left free beside the spares
    metal: 521537 cells, none added, removed, resized or moved
    metal: special wiring, met5, via4, fill and blockages unchanged, 263792 shapes
    metal: 0 of the 1 free neighbours rerouted:
    metal: wiring of 46444 other nets unchanged
    metal: li1 of the touched nets lies inside their pins, at the start and after routing
    metal: 21 router markers, none new
    metal: spare_g38_inv_0 func_slow setup 6.659 ns
    metal: spare_g38_inv_0 func_fast hold 0.729 ns

The 21 markers are those of the start, the zero-area touches of the ports at the notch's edges. The antenna
check found no violation, and the project's product rules on the edited database found no exception. The worst
slack of each scene is that of the start (setup +0.345 ns at ss, hold +0.143 ns at ff, func mode), on the tool's
own extraction. A second run of the same edit wrote the same DEF and netlist.

Frozen check
~~~~~~~~~~~~

A scratch configuration includes the locked limits and the common part, names the trial's DEF and the start's
synthesized netlist, and freezes the start DEF with ``keep = ["base_layers", "pins", "outline"]`` and ``layers =
["met5", "via4"]``. ``signoff run /tmp/eco_trial.toml --only frozen -v`` gave::

    PASS  frozen       5 of 5 items passed, 108 s
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass outline: 0 changes
            pass layer/met5: 0 changes
            pass layer/via4: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3
    SIGNOFF PARTIAL eco_trial (not signed off): 1 passed; ...

As a control, the trial's DEF with one fill cell moved by a site was compared with every layer listed. The check
failed as it should on ``base_layers`` (``FILLER_0_4034`` gone from 1867.14 10.88 and new at 1867.6 10.88), while
``cells_moved`` stayed 0 because fill is not counted in the figures. It showed which layers the edit changed:

.. list-table::
   :header-rows: 1

   * - layers
     - changes
   * - li1, mcon
     - 1 each, the mcon via on the spare's output pin
   * - met1, via, met2
     - 3, 2 and 2, on ``net1422`` and the tie net
   * - via2, met3
     - 1 each, on ``net1422``
   * - via3, met4, via4, met5
     - none

The li1 change is the li1 of an mcon via inside the spare's pin, so li1 can't be frozen by ``layers`` and is
checked by the script instead.

Equivalence
~~~~~~~~~~~

There is no patched RTL for a planted fault, so the sign-off's equivalence check compared the trial's netlist with
the start's synthesized netlist, which must fail at the inverted bit. It did so in 49 s, and passed on the start's
own DEF in 25 s:

.. list-table::
   :header-rows: 1

   * - netlist
     - equiv
     - outputs
     - registers, clocks, resets, macro inputs
   * - start
     - PASS
     - 35 of 35 equal
     - 8,520, 8,504, 8,504 and 472 proved
   * - trial
     - FAIL
     - 1 of 35 differs: ``host_out_data[0]``
     - 8,520, 8,504, 8,504 and 472 proved

The project's own equivalence target, tried on the start's final netlist, ended without an answer after its
budget (751 s), because the clock tree's cloned gates have no partner in the RTL. It serves the placed netlist only.

Bench
~~~~~

All twelve runs of the design description were run on each netlist, with the kit's cell models as the power
target runs the workload (unit delay, no timing checks). A gate-level run took 2 to 12 s.

.. list-table::
   :header-rows: 1

   * - netlist
     - runs passed
     - first error of ``golden``
   * - start
     - 12 of 12, BENCH PASS
     -
   * - trial
     - 0 of 12
     - ``profile trailer f0001006, expected f00 01007 form with 4103 words`` at 97.4 us

Every run of the trial failed on the inverted bit, in its first packet (the status run at 0.5 us, in its first
status packet). ``golden`` is the shortest run, 186 us of simulated time.

Bad inputs
~~~~~~~~~~

Twelve cases of ``tests/cases`` were run through the script on the start copy. The good edit (``metal_spare_pair``,
two inverters of group 0 joined) wrote its database, and each of the eleven others was refused with its own
message: the statements ``add``, ``move`` and ``remove``, a spare asked for at ``inv_4``, and, after routing, a fill
cell replaced, a NAND resized and a NOR moved together, a met5 stripe added to ``VDD``, a held net's wiring taken away,
a spare's pin moved to the other tie, the new net's wiring taken away, an li1 stub and a met1 stub over a rail. The
twelve cases took 3 minutes together.

Not checked
~~~~~~~~~~~

- The antenna refusal has not been seen to fail, because no case breaks an antenna rule.
- The trial was not timed by the sign-off, and its GDS was not streamed, so DRC and LVS did not run on it.
- The spare check of the layout fails on the trial's database, as it lists ``spare_g38_inv_0`` as no longer tied
  off. It needs a list of the spares that an ECO has used.
- The spare flop was not tried, so a clock leaf or reset net has not yet been given to a spare.

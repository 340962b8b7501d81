Lost-request flag in metal
==========================

Release 1.6 adds bit 16 of status word 3, "a status request was lost" (Vanilla-PFS interface, section Outbound
packets), to release 1.5's routed database in the metal layers alone. ``eco/lost_flag.patch`` adds the flag to the
fold in a copy of the RTL, and ``eco/lost_flag.edit`` connects eleven spare cells of the base layout to make the same
function (Vanilla-PFS specification, section Metal-only ECO, Release 1.6). ``make eco-build`` rebuilds release 1.5,
checks its final DEF against SHA-256 ``1b6797d0ab61aeb5...``, and runs ``eco/metal.tcl`` with the edit file into
``build/eco``.

Choice of spares
----------------

The patched RTL was synthesized, and the release 1.5 final netlist and the new netlist were simulated from the same
random register states (5 x 4,096 vectors) to find existing nets of the functions that the flag needs. Group 35 lies
20 to 50 um from the waiting count, the request pulse, the output register of bit 16 and the ungated clock driver of
``status_waiting``, and it takes the flag, its next-state logic and the output multiplexer. The packet writer's state
decode lies about 300 um west, and group 43, about 170 um from it in x plus y, is the nearest group.

Three edits were routed and timed on the tool's own extraction before the one that was kept:

.. list-table:: Edits tried, func mode at ss_100C_1v60 with sclk at 10.0 ns, tool's extraction
   :header-rows: 1

   * - edit
     - sources out to group 43
     - worst setup
     - ``out_data[20]`` setup
     - slew over 0.5 ns
   * - release 1.5, no edit
     -
     - +1.033 ns
     - +2.03 ns
     - none
   * - first, as proposed
     - the status decode (and2b_1) and the same with no dump word (nor2b_1)
     - +0.372 ns
     - +0.37 ns
     - both decode nets (0.77 and 1.36 ns)
   * - second
     - the status decode only, the dump term from an or3b_4
     - +1.033 ns
     - +1.56 ns
     - the status decode (0.77 ns) and two nor2_4 legs to group 35 (0.79 and 0.61 ns)
   * - kept
     - ``write_state[1]`` (sdfrtp_4), the x2 inverter of ``write_state[2]``, the issue net behind a clkbuf_8, the
       or3b_4, and the word decode (and2b_4)
     - +1.033 ns
     - +1.57 ns
     - none; worst 0.488 ns on the x2 inverter's net

The first edit loaded the writer's x1 status decode with about 45 fF of new wire and input, which slowed the header
path to ``out_data[20]`` by 1.66 ns and put two nets past the slew limit. The review of the proposal (rows E1 and E2)
found the same from the library tables before any run. The kept edit takes no x1 net out of its place: the state comes
from the state flip-flops and the issue net, every long leg is driven by a nand2_4 or a mux2_4, and the waiting
count's nand4_1 drives only an and2_4 input.

.. code-block:: text

   spare_g43_nor2_0   issue term with credit, and write_state[1] low
   spare_g43_and2_0   word[1:0] == 3, and write_state[2] low
   spare_g43_nand2_0  no write of status word 3          -> group 35, 337 um
   spare_g43_mux2_0   status word 3, no dump word        -> group 35, 342 um
   spare_g35_and2_0   buffer of the waiting count's nand4
   spare_g35_inv_0    request pulse inverted
   spare_g35_nor2_0   request that finds 15 waiting
   spare_g35_a21oi_0  flag kept or set, inverted
   spare_g35_nor2_1   next flag, clear while hclear_s
   spare_g35_sdfrtp_0 u_fold.status_lost, chain 4 between status_waiting[2] and [3]
   spare_g35_mux2_0   bit 16 onto u_fold.out_data[16]

Routing and checks
------------------

The script routed 27 nets (the eleven new outputs, the two groups' tie nets and fourteen existing nets whose pins
changed) with every other net held, in 15 s:

.. code-block:: text

   metal: 11 spares, 27 nets to route
   metal: 45708 other nets held as special wiring, 31 left free beside the spares
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0302] Inserted 1 jumpers for 1 nets.
   [INFO DRT-0199]   Number of violations = 0.
   metal: 519190 cells, none added, removed, resized or moved
   metal: special wiring, met5, via4, fill and blockages unchanged, 263792 shapes
   metal: 7 of the 31 free neighbours rerouted
   metal: li1 of the touched nets lies inside their pins, at the start and after routing
   metal: 21 router markers, none new

The global router mended its one antenna finding with a layer jumper on the wire, and the script's antenna check
then found none, so no diode was needed.

The sign-off's frozen check against release 1.5's final DEF, once with the configuration's layers and once on a
scratch configuration with every layer from li1 to met5 listed:

.. code-block:: text

   pass base_layers: 0 changes           pass pins: 0 changes
   pass pin_order: 0 changes             pass outline: 0 changes
   fail layer/li1: 21 changes            fail layer/mcon: 21 changes
   fail layer/met1: 30 changes           fail layer/via: 26 changes
   fail layer/met2: 29 changes           fail layer/via2: 19 changes
   fail layer/met3: 20 changes           fail layer/via3: 8 changes
   fail layer/met4: 8 changes            pass layer/via4: 0 changes
   pass layer/met5: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=34

Every li1 change is the landing of a new mcon via, inside a pin of its own net. An XOR of the merged li1 (67/20) and
poly (66/20) of release 1.5's and release 1.6's GDS found no polygon, so the masks that change are the eight from mcon
to met4.

Timing through the new cells
----------------------------

On the sign-off's extracted parasitics of the same database (``make eco-new-paths`` after the record run of
``30ad2cd``, whose ECO DEF has the same SHA-256, ``b725aa486fa3acb8...``):

.. list-table::
   :header-rows: 1

   * - path
     - setup, ss
     - hold, ff
   * - the flag's next state, worst through ``spare_g43_nand2_0``, ``spare_g35_a21oi_0`` and ``spare_g35_nor2_1``
     - +2.713 ns
     - +0.334 ns
   * - into ``out_data[16]``, through ``spare_g35_mux2_0``
     - +1.927 ns
     - +0.273 ns
   * - from the flag, through ``spare_g35_sdfrtp_0``
     - +7.338 ns
     - +0.273 ns
   * - the block, func mode
     - +1.152 ns (release 1.5: +1.152 ns)
     - +0.134 ns (release 1.5: +0.134 ns)

Each routed net's driver, loads, length and worst path are in ``build/eco/paths/new_setup_ss_nets.csv``. The longest
new nets are the two legs from group 43 to group 35 (337 and 342 um); the issue net ``net12093`` grew to 460 um of
wire behind its clkbuf_8, and its worst path keeps +1.364 ns.

Own reports on the edited database
----------------------------------

The spare check, given the list of used spares, passed with 11 used and none beyond the reach (worst 214.4 um). The
clock report gave sclk skew 0.431 ns and insertion 3.412 ns, as release 1.5, with the flag's driver at 21 sinks. The
scan flush passed with chain 4 at 1,081 flip-flops, and the capture test passed with the spare compared as
``u_fold.status_lost``. The product rules gave 0, 0 and 0. ``make eco-metal-cases`` saw the spare check fail with a
used spare left off the list, with an unknown spare on it and with the lower arm's groups removed, and the capture
test fail without the register's name. The release run repeated all of these (``runs/release-7.rst``), and its
gatesim check ran the bench, the flag's runs included, on the edited netlist.

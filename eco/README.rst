ECO scripts
===========

The scripts in this folder change a routed release database. A functional ECO adds cells to the release's
placement and routes the nets that they touch. A metal-only ECO adds no cell at all: it connects spare cells of
the base layout and routes again in the metal layers that the specification lets change (Vanilla-PFS
specification, section Metal-only ECO).

.. list-table::
   :header-rows: 1

   * - script
     - ECO
     - function
   * - ``patch.py``, ``netlist.py``
     - functional
     - patch from simulation of the start's final netlist and the new netlist
   * - ``apply.tcl``
     - functional
     - new cells placed, clocked, stitched and buffered on the start database
   * - ``route.tcl``
     - functional
     - incremental routing of the touched nets with the others held
   * - ``new_paths.tcl``, ``picture.py``
     - functional
     - worst path through each new cell, and a picture of their region
   * - ``metal.tcl``
     - metal-only
     - spares connected by an edit file, touched nets routed with every other net held, the result checked
   * - ``release-1.6/``
     - metal-only
     - record of release 1.6, the lost status request flag on release 1.5's spares: its edit file and patches,
       which release 1.7 took into the RTL and no longer applies. Release 1.6 builds from its own commit, which
       the README names

Metal-only ECO
--------------

``metal.tcl`` runs in the place-and-route tool on the routed final database of a release. It reads an edit file,
connects the spares that the file names, routes only the nets whose pins changed and checks the result against
the start before it writes anything. It never adds, moves, resizes or removes a cell, so nothing is placed or
legalized, and no repair command runs.

.. list-table:: Environment
   :header-rows: 1

   * - variable
     - meaning
   * - ``PFS_METAL_START``
     - the release's final database, ``final/pfs.odb``
   * - ``PFS_METAL_EDIT``
     - the edit file
   * - ``PFS_RESULTS``
     - the ECO's build folder, which receives ``final/pfs.odb``, ``final/pfs.def``, ``final/pfs.v``,
       ``eco_nets.txt`` (the routed nets), ``eco_cells.txt`` (the spares used, diodes included) and
       ``eco_registers.txt`` (each spare flip-flop with the register that it becomes)
   * - ``PFS_FLOW``
     - the ``flow`` folder, whose loading and clock-trunk scripts are sourced
   * - ``PFS_METAL_CASE``
     - optional, a file of ``tests/cases`` sourced after routing and before the checks, which must then fail

The constraints, the memory's timing view and the thread count are read as in every stage of the flow.

Edit file
~~~~~~~~~

Plain text, one statement per line, with ``#`` starting a comment. A ``spare`` statement opens the entry of one
spare, and the ``pin`` and ``load`` statements after it belong to that spare. A ``diode`` statement stands alone and
can appear anywhere in the file.

.. list-table::
   :header-rows: 1

   * - statement
     - meaning
   * - ``spare INSTANCE MASTER``
     - the spare ``spare_g<group>_<cell>_<n>`` of the base layout, which must have the master given, every input
       on its own group's tie nets and every output open
   * - ``pin PIN net NET``
     - the spare's input leaves its tie net and joins the existing net ``NET``
   * - ``pin PIN of INSTANCE/PIN``
     - the same, with the net that the pin named is on (the output of a spare named earlier in the file serves)
   * - ``pin PIN tie lo`` or ``tie hi``
     - the spare's input moves to its group's low or high tie net
   * - ``load INSTANCE/PIN``
     - the input pin leaves its net and joins the spare's output
   * - ``register NAME``
     - the spare, a flip-flop, becomes the register ``NAME`` of the patched RTL
   * - ``diode INSTANCE NET``
     - the open diode ``spare_g<group>_diode_0`` of the base layout joins ``NET``, which the edit routes: a spare's
       output net, or a net that a ``pin`` or ``load`` statement takes a pin to or from

The spare's output net is new and named ``<spare>_<output pin>``. Inputs that no ``pin`` statement names stay on
their tie nets. An inverter put into an existing net, for example, takes its input from the net and the chosen
loads from the net's driver::

    spare spare_g38_inv_0 sky130_fd_sc_hd__inv_2
    pin A net net1422
    load rebuffer1423/A

A spare flip-flop (``sdfrtp``) takes ``CLK`` from a leaf net of its clock and ``RESET_B`` from a reset net. It
joins a scan chain by ``SCD`` on the net of the chain's previous flip-flop, ``SCE`` on the scan enable net of its
neighbours and a ``load`` of the next flip-flop's ``SCD``. A spare whose input comes from another spare names that
input as a ``load`` of the other spare, so that the file's order does not matter. The statements ``add``, ``insert``, ``create``, ``buffer``, ``move``, ``place``, ``flip``,
``resize``, ``size``, ``swap``, ``remove`` and ``delete`` are refused before the database is read, and so is any
other word. After the database is read, the script refuses a spare that is missing, of another master or already
used, a net or pin that does not exist, a load that is not an input, and a touched net that is a supply net or a
clock trunk.

The diode protects a net whose new wiring breaks an antenna rule, and should be taken from the group nearest the
input that breaks it. Its ``DIODE`` pin joins the net before routing, so the pin is routed with the net's other pins
and the antenna check counts the diode's diffusion area with the net's. A diode on a net that the edit does not
route is refused, because every such net is held. The script refuses a diode statement in these cases:

.. list-table:: Diode refusals
   :header-rows: 1

   * - input
     - message
   * - a statement without its net
     - ``line N: a diode takes a spare diode and the net that it protects``
   * - the diode named twice
     - ``line N: diode NAME named twice``
   * - the diode also named by a ``spare`` statement
     - ``NAME is named as a spare and as a diode``
   * - an instance outside the spare groups
     - ``NAME is not a spare diode``
   * - a spare diode that the layout does not have
     - ``no spare diode NAME, and a metal-only ECO adds no cell``
   * - a spare of another master
     - ``NAME is MASTER, not a spare diode``
   * - a diode already on a net
     - ``diode NAME is not free, DIODE is on NET``
   * - a net that does not exist
     - ``no net NET for the diode NAME``
   * - a supply net
     - ``NET is a supply net, which takes no diode``
   * - a clock trunk
     - ``NET is a clock trunk, which keeps its route and takes no diode``
   * - a net that the edit does not route
     - ``NET is not routed by the edit, and a diode on it would reroute a held net``

Routing
~~~~~~~

Every other routed net is made special for the run, with its wiring copied as special wires, because the router
rips up and touches up the neighbours of the nets that it routes but never moves special wiring. A net with li1,
met1 or met2 metal within 1.5 um of a connected spare or diode is left free, because held metal could shut in the
spare's open output or the diode's pin, and the router may move it. The clock trunks are always held, and their double spacing is kept by
temporary blockages round their met3 and met4 shapes. The touched nets are then routed by incremental global
routing and detailed routing on met1 to met4, with the settings of the global route stage, and the held nets are
restored.

Checks
~~~~~~

Every check runs and prints its finding, and the run stops without writing if any fails.

.. list-table::
   :header-rows: 1

   * - check
     - failure
   * - every cell's master, place, orientation and status, fill and taps included
     - ``cells changed: N added, N removed, N resized, N moved``
   * - special wiring of every net, met5 and via4 of every wire, fill shapes and blockages
     - ``supply wiring changed``
   * - wiring of every net that was held
     - ``wiring of N held nets changed``
   * - pins of the nets that the edit does not touch
     - ``pins changed on N nets that the edit does not touch``
   * - a wire on every touched net of two or more pins
     - ``N nets left without wiring``
   * - li1 of the touched nets inside the li1 of their own pins, at the start and after routing
     - ``li1 outside the pins of its net``
   * - product rule 1 on the clock trunks
     - the rule's own findings
   * - antennas
     - ``N antenna violations``
   * - the router's markers against those of the start
     - ``N new router markers``

An antenna violation is mended by a spare diode on the net or by a nearer spare, never by repair, which would add
cells. The touched nets' wiring and the neighbours that the router moved are listed in the log. The log ends with
each scene's slack and the setup and hold slack through each spare used, on parasitics extracted by the tool after
the database is written.

Procedure
~~~~~~~~~

#. Rebuild the release and check its final DEF by SHA-256 (``make eco-start``).
#. Write the fix as patches of the RTL, the model and the bench (``ECO_PATCHES``), and synthesize the patched RTL
   in the ECO's folder as the reference of the equivalence check (``make eco-synth``).
#. Choose spares within the group reach of the loads and the sources, check each source's drive for the wire out
   to its spare, and write the edit file (``ECO_EDIT``).
#. ``make eco-build`` runs ``metal.tcl`` into the ECO's build folder (``build/eco``), streams the GDS and writes the
   hand-off views there.
#. Run the sign-off on the ECO's configuration (``signoff/pfs-eco.toml``): ``[frozen]`` with the release's final DEF
   as start, ``keep = ["base_layers", "pins", "pin_order", "outline"]`` and ``layers = ["met5", "via4"]``, the goals
   ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0, ``files.synth`` the netlist of
   the patched RTL, and the design's RTL and bench the patched copies. ``make signoff`` does all of this and runs
   the project's own reports on the ECO's database.
#. ``make eco-new-paths`` lists the worst path through each used spare and each routed net, with its driver, loads
   and length.

li1 can't be listed under ``layers``. The frozen check counts each via on every layer that it draws, and the mcon
via that lands on a cell pin draws li1 inside the pin. ``metal.tcl`` checks that every such landing lies inside a
pin of its own net, so the li1 mask stays as the cells draw it.

Known limits
~~~~~~~~~~~~

- The held-wiring code repeats that of ``route.tcl``, which stays as release 1.2 used it.
- The project's equivalence target is made for the placed netlist. On a final netlist it ended without an
  answer, because the clock tree's cloned gates have no partner in the RTL, so the edited netlist is judged by
  the sign-off's equivalence checks.
- A second metal-only ECO would start from release 1.6's database, whose used spares the edit file and the spare
  check must then know; the make variables serve one ECO on one release.

Clamp flags as a functional ECO
===============================

Release 1.2 adds the clamp flags to profile header word 3 (Vanilla-PFS interface, section Outbound packets) as a
functional ECO on the routed database of release 1.1. The placement of release 1.1 is frozen.

Plan
----

The plan below is the one that was reviewed (Vanilla-PFS design review, rows C1 to C10). The results that follow
say where the run departed from it.

Change
~~~~~~

The detector registers a clamp bit for each parameter beside its four values (``d_clamp``). Each fold lane signals
``clamped`` in its E3 cycle when a fold sum leaves the 32-bit range. The fold keeps ``fold_clamped`` and
``det_clamped``. Both are cleared by the sclk-domain reset and by the first vector of a sub-integration
(``fold_start``), and in that cycle they take that vector's own detector clamps. Header word 3 becomes
``{det_clamped, fold_clamped, hdr_folded}``. The change adds 12 flip-flops, all on the ungated sclk, and needs no
new clock gate.

Start
~~~~~

The RTL and the flow scripts of release 1.1 stay as they are, so make rebuilds the release 1.1 database from
committed files. Its DEF has SHA-256 ``5245e1a71667a64c...``, as in the release 1.1 record. The RTL change is a
patch in eco/ that make applies to a copy of the RTL, and the same synthesis script makes the 1.2 netlist from that
copy. The 1.2 netlist is the reference of the equivalence check. The bench change is a patch applied the same way.

Patch
~~~~~

The patch is computed from the start database's netlist and the 1.2 netlist, and nothing in it is written by hand.
Both netlists are simulated from the same random values of registers, latches, macro outputs and ports. A register of
the 1.2 netlist that the start lacks, or whose input has a new function, is rebuilt in the start netlist. Its input is
taken from a start net of the same function where one exists. Otherwise the 1.2 netlist's gate is copied and its
inputs are found in the same way. An input that only gains a term of a new register keeps its start net, and one
``a21o`` adds ``select & flag``, where the select is a start net. The patched netlist is simulated against the 1.2
netlist once more from another seed, and then proved equal by the equivalence checks of the sign-off.

On the draft RTL the patch adds the 12 registers and 29 gates. The packet writer's select for header word 3 already
exists as a start net, so the eight changed inputs of ``out_data[31:24]`` take one ``a21o`` each. The lanes' overflow
terms and the detector's clamp conditions exist as start nets too, so no adder or shifter is copied. A new register
gets the name that the 1.2 synthesis gives it (``u_fold.fold_clamped[0]$_DFF_PP0_``, say) and the scan twin of its
cell.

Placement, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

The fill cells are removed, every start cell is locked, and each new cell is placed at the centre of the cells that
it connects to, then legalized into free sites with the padding of the product rules. Where a start net of the wanted
function has several copies (the reset tree, say), the copy whose driver is nearest is taken. Fill is inserted again
at the end. A new flip-flop joins the clock leaf net of the nearest start flip-flop on the ungated sclk, and is
stitched into that flip-flop's scan chain right after it, with the scan enable of that flip-flop.

Routing and repair
~~~~~~~~~~~~~~~~~~

Only new nets and nets whose pins changed are routed again, by incremental global routing and detailed routing.
Repair then sizes cells and adds buffers on the new and touched paths only: setup at ss, and hold at ff with the flow's
0.1 ns margin where it can be had. The wiring of every other net is compared with the start after routing.

Sign-off
~~~~~~~~

The ECO has its own sign-off configuration with the same limits as release 1.1. Its ``[frozen]`` table names the
start DEF and keeps placement, pins, pin order and outline, and the clock tree with the new flip-flops excepted by
name. Goals hold ``cells_moved`` and ``cells_removed`` at 0 and record ``cells_added`` and ``nets_rerouted``.

Hazards
~~~~~~~

- The lane's overflow term lies at the end of the fold's one-cycle 32-bit add, the path of E3 at ss. The flag adds a
  load to that net and one gate to a flip-flop.
- The flag registers hold their value through a gate back to their own input, and the scan path from a new flip-flop
  goes to its neighbour, both short paths for hold at ff.
- The fold channel is the densest part of the layout, and every new flip-flop has more than four signal pins, so it
  needs one site of padding on each side.

Start
-----

``make eco-build`` rebuilds release 1.1 in ``build/pfs`` from the committed RTL and scripts, and checks its DEF
before the ECO starts::

    eco: start DEF build/pfs/final/pfs.def has SHA-256 5245e1a71667a64c3893f08acc076bd82a53ded093acdae68bae6a5ba94906ef

The patches of ``eco/`` are applied to copies of the RTL and bench in ``build/eco``, and the synthesis script of
release 1.1 makes the 1.2 netlist from the copy (28,290 cells, against 28,261 for release 1.1).

Bench
-----

The bench's change is ``eco/bench.patch``, applied to a copy of ``tb/``. It adds code and extends the header check,
and takes nothing away. The header check now compares bits [31:24] of word 3 in every profile, cut and truncated
packets included, with the bench's own expectation, which it forms over exactly the folded spectra from its own
accumulator and detector model. The detector's model gains an output for the clamps, and the sample generator can
switch its constant samples at a given block and move them to slot ``C - 1``. The test dispatcher takes a further
test after ``+then=``, which runs after the first one in the same simulation from a reset of both domains, and the
watchdog restarts for it, so a run of one test is unchanged.

The new test ``clamp`` works the cases of the review through the block at ``DET_SHIFT`` 0 with the phase frozen, so
that each slot stays in one bin. Four profiles of 257 spectra clamp every parameter at each bound that it can reach,
in the fold and in the detector, with every fold clamp on the last vector of the last spectrum. Further profiles
give a sum that ends at exactly -2^31 and values delivered at exactly the detector's bounds, which must not set a
flag, a clean sub-integration right after clamped ones, an ``hrst_n`` after a fold clamp, an ``srst_n`` before
clamps only on the first or only on the last spectrum, and detector clamps only in spectra that the dump skips. The
run fails unless each parameter was seen clamped alone at each of its bounds. The sign-off allows twelve runs, and
``eco/design.json`` runs the clamp test after the status test (``+test=status +then=clamp``), so the twelve runs of
release 1.1 stay, eleven of them unchanged.

With the bench patched, the twelve runs of release 1.1 give the same logs as before apart from the new flag lines,
at 16 and at 8 channels. Three of them clamp already, and their headers now check it: backpressure (fold and
detector), arm_count (detector) and golden at 16 channels (detector). The status run with the clamp test takes 4.3
s at 16 channels (2.08 ms simulated, 1.83 ms of it in the clamp test against a watchdog of 2 ms) and 4.1 s at 8, and
the twelve runs together about 17 s. The planted faults that the bench catches are listed in the mutant record.

Patch
-----

``eco/patch.py`` simulates the start's final netlist and the 1.2 netlist from the same values of their registers,
macro outputs and ports, 8,192 vectors in two rounds, with every port, ``test_mode`` and ``scan_en`` included, driven
at random. It found 12 new registers and 8 changed register inputs (``u_fold.out_data[31:24]``), and no other
difference::

    patch: 12 registers added, 8 register inputs changed, 41 cells (29 gates), 8 pins reconnected
    patch: every register input of the new netlist matches the patched start at seed 1001

.. list-table:: Cells of the patch, and the start nets that they tap
   :header-rows: 1

   * - function
     - cells
     - start nets reused
   * - the new registers
     - 4 ``sdfxtp_1`` (``u_detect.d_clamp``), 8 ``sdfrtp_1`` (``u_fold.fold_clamped``, ``u_fold.det_clamped``)
     - the reset net of the neighbouring fold registers
   * - ``fold_start``, inverted for the eight flags
     - ``and4_1``, ``inv_8``
     - the decode of the idle state and the vector's first-slot and start marks
   * - lane clamps into ``fold_clamped``
     - 3 ``a22o_1``, and ``or2_2``, ``nand2_1``, ``o2bb2ai_1`` for lane 1
     - lanes 0, 2 and 3: a start net with the overflow of a fold update; lane 1: two terms of its overflow, which the
       start has only apart
   * - folded detector clamps into ``det_clamped``
     - 3 ``a22o_1``, ``o2bb2ai_1``, 2 ``inv_1``
     - ``fold_vector``
   * - detector clamp of each parameter into ``d_clamp``
     - 3 ``nand2_1``, ``or2_2``, 3 ``inv_1``
     - the terms of the saturation selects of ``scale``
   * - header word 3, bits [31:24]
     - 8 ``a21o_1``
     - the select of header word 3 (``_02851_``) and each bit's start input, kept as the third input

No adder or shifter was copied: every overflow and clamp term that the flags need already existed as a start net.
A first version of the patch copied the 1.2 netlist's cone of each changed ``out_data`` bit and needed 97 gates; the
rule that keeps the start net and adds ``select & flag`` beside it brought that to eight.

Placement, clock and scan
-------------------------

The new cells are placed with every start cell locked, and the legalizer kept each within 16.8 um of its wanted place
(3.3 um on average). Eleven of the start nets that the patch taps had less than 3 ns of setup slack (1.69 ns at the
least, on lane 1's sum), and the gates on them went to their drivers. Repair then added 34 buffers to the new nets'
long branches, mostly the flags' outputs on their way to the header gates by the packet writer, and resized 7 new
cells. No start cell was moved or resized.

Each new flip-flop takes the clock leaf of the nearest start flip-flop on the ungated sclk (ten leaves in all), and
follows the nearest scan flip-flop of its domain whose output feeds the next flop's scan input directly.

.. list-table:: Scan chains, from the scan flush of each release's final netlist
   :header-rows: 1

   * - chain
     - release 1.1
     - release 1.2
   * - 0 to 3
     - 1,079 each
     - 1,079 each
   * - 4
     - 1,079
     - 1,083
   * - 5
     - 1,079
     - 1,085
   * - 6
     - 1,074
     - 1,076
   * - 7 (hclk)
     - 944
     - 944

Routing
-------

``eco/route.tcl`` routes the 145 nets that the patch touched. Every other net is held as special wiring, and the
clock trunks' double spacing is kept by 12,692 temporary blockages round their met3 and met4 shapes. The 551 nets whose
li1, met1 or met2 lay over a new cell's pins were left free, and the router moved 90 of them. The wiring of the other
41,972 nets is the start's, which the stage compares shape by shape. Routing took 10 s. The final stage then found
the same 21 markers as release 1.1, all zero-area touches at the notch edges, and no antenna violation.

::

    route: 41244 other nets held as special wiring, 551 left free beside new cells
    route: 12692 temporary blockages round the clock trunks
    route: 90 of the 551 free neighbours rerouted
    route: wiring of 41972 other nets unchanged

Timing of the new paths
-----------------------

.. list-table:: Worst path through a new cell, func mode
   :header-rows: 1

   * - stage
     - parasitics
     - setup, ss
     - hold, ff
   * - placed, before repair
     - placement estimate
     - -0.918 ns
     - +0.261 ns
   * - placed, after repair of the new nets
     - placement estimate
     - +1.256 ns
     - +0.224 ns
   * - routed, final database
     - the sign-off's extraction (``make eco-new-paths``)
     - +1.355 ns
     - +0.213 ns

Every new path meets setup and keeps more than the flow's 0.1 ns of hold margin at ff, so no repair ran after
routing. The worst hold paths are the scan paths from a new flip-flop to its successor. Over the whole block, setup at
ss went from +0.573 to +0.568 ns, where the lanes' sums carry the new taps, and hold at ff from +0.078 to +0.080 ns.

Equivalence
-----------

The sign-off's equivalence check proves the final netlist equal to the 1.2 netlist, register by register, in full:
8,512 registers' next states, 8,504 clocks and resets and 472 macro inputs, with ``scan_en`` and ``test_mode`` at 0.
Its rtl check against the patched RTL leaves 329 of 26,008 compare points to 20,000 random cycles, the detector's
``high_part`` bits among them, where release 1.1 left 332 of 25,972. The 36 new points are all proved, and the
unproved ones are the partial products of release 1.1.

Frozen check
------------

The sign-off's frozen check compares the final DEF with the start DEF of release 1.1 and keeps placement, pins, pin
order, outline and clock tree. It passes, with the twelve new flip-flops excepted from the clock tree by name, and
gives the four figures that the goals hold:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - release 1.2
   * - ``cells_moved``
     - at most 0
     - 0
   * - ``cells_removed``
     - at most 0
     - 0
   * - ``cells_added``
     - recorded
     - 75 (12 registers, 29 gates, 34 buffers)
   * - ``nets_rerouted``
     - recorded
     - 235 (the 145 touched nets and 90 neighbours)
   * - ``cells_resized``
     - not held
     - 0

The patch adds 75 cells, well under the 300 beyond which it would not count as minimal. Fill cells are not counted by
the check, and the ECO removes the start's fill before placing and inserts fill again at the end.

.. image:: eco-region.png
   :width: 700

The region of the new cells in the final layout (new cells red, start cells blue, macros brown), 2,490 by 185 um
across the fold's lanes and the packet writer, from ``make eco-picture-eco``.

Tried and not kept
------------------

- Each new cell at the plain mean of the cells that it connects to. The flag of lane 1 then sat between the lane and
  the packet writer, and the lane's sum missed setup by 1.61 ns and the flag by 1.73 ns (flow's timer). Review row C1.
- A weighted mean, with the drivers of start inputs counted four times. The tapping gates still sat hundreds of
  microns from lane 1, and the flag missed by 2.26 ns.
- Routing with every other net held. The held metal shut 35 pins of the new cells in, and detailed routing stopped
  (DRT-0073).
- Holding the clock trunks without the blockages. New wires came within the trunks' double spacing in 16 places, which
  the clock rule's check found.
- Leaving a trunk free where its metal lay over a new cell. The router moved it, and one of its vias broke the clock
  rule against a neighbour.
- New cells named with bare brackets. The database keeps the brackets of every other flat name escaped, so the
  extraction wrote the new registers' nets under names that the netlist lacks. The first whole sign-off of the ECO,
  at ``1a3804f``, then failed its parasitics check (61 nets partly unannotated) and could not run its power and
  drop checks. Every other check of that run passed, DRC and LVS included. The names are now escaped like the others
  (``4a528f7``), and the record run at ``4a528f7`` passed.

Not checked
-----------

- The stage's own checks that no start cell moved and that the held wiring is unchanged have not been seen to fail,
  because no run moved a start cell or a held net. The clock rule's check and the patch's own comparison were seen to
  fail during the work, and ``make bad-inputs`` shows the patch refusing a changed output and a new port, and the
  start check refusing another DEF.
- ``eco/route.tcl`` repeats the held-wiring code of the release 1.1 clock-trunk ECO, ``eco/apply.tcl`` the clock
  tracing of the chain script, and ``eco/picture.py`` and ``eco/new_paths.tcl`` the LEF reading and the timing set-up
  of the picture and worst-path scripts, because the release 1.1 scripts stay as they are and can't be made into
  shared procedures.
- The signatures are random simulation, and a net that matches on every vector may still differ. The sign-off's
  equivalence check proves the final netlist against the 1.2 netlist, which covers this.

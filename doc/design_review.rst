Vanilla-PFS design review
=========================

The plan was reviewed before design work by working concrete cases through it and recomputing its budgets. Rows R1 to
R14 are the faults found there, each with the change made to the plan. Rows S1 to S6 are cases that the plan left
open, which Vanilla-PFS specification and Vanilla-PFS interface now decide. Rows F1 to F7 are findings of the
first whole sign-offs that changed the design, its constraints or its layout. Rows P1 to P4 come from the review of
the addressed delay stores of release 1.1, which replaced the shift registers of the filter bank's tap store and the
FFT's delay lines to save power. Concrete cases were worked through a model of the change and compared with the
shift registers cycle by cycle (both channel counts, gaps in the valid, resets in mid-block), and none changed the
ports. The rows are the costs and gaps that the review found. Rows M1 to M3 come from the review of the clock gates
in front of the memory macros, also for release 1.1, which worked the first access after idle cycles, back-to-back
and alternating accesses, the clear, resets in mid-traffic and the timing of the enables through a model of one lane
against the ungated lane. Rows C1 to C10 come from the review of the clamp flags of release 1.2 and of the plan to
add them as a functional ECO on the release 1.1 layout (run record Clamp flags as a functional ECO). It worked a clamp
on the last spectrum before the drain, a clamp in the first spectrum after a dump, clamps of each sign on Q, U and V,
a detector clamp during the dump, both resets in a clamped sub-integration, scan through the new flip-flops, the flag
logic on the fold's one-cycle add at ss and the padding of new cells in the fold channel. Rows V1 to V11 come from the
review of the plan for release 1.3, the same block with sclk at 10.0 ns in release 1.2's footprint (run record 100 MHz
speed grade). It worked the reset pulses, the crossings and the Gray pointers at the new ratio of the clocks, the
memory's half cycle, the sample bus, skew, hold, the dump pause, the power figure and every period-dependent figure of
the specification through the plan. Rows V10 and V11 are findings of the first layouts at 10.0 ns, on power and on the clock tree.
Rows T1 to T8 come from the review of release 1.4's change of every clock gate's test pin from ``test_mode`` to
``scan_en``. It worked random shifted values in the registers that drive each macro's select, write enable and clear,
the capture cycle of a gate with its enable low and with it high, the reset synchronizers in test mode, ``scan_en``
as data at the gates' test pins in the shift mode at both corners, and the func mode and the equivalence checks with
both test inputs held low. Rows U1 to U24 come from the review of release 1.5's spare cells, its clock units and
the metal-only ECO procedure, made before the release layout from the requirements, the specification and the
proposal alone. It worked the spare mix against the fixes it must serve, the tie-offs, repair, the tree builder, fill
and antenna repair acting on the spares, the reach's wire and slew model, the product rules, scan and equivalence with
spares present and after a mend, the clock structure's skew, slew and hold, a mend that needs a clock, and the ECO's
checks. Row R8 was worked again for release 1.5 with the bench. Rows E1 to E7 come from the review of release 1.6,
the lost-request flag made in metal on release 1.5's spares, made before the edit from the requirements, the
specification and the proposal alone. It checked the function of every existing net that the edit uses from its
driving cone, composed the spares against the patched RTL's next state in every input combination, and worked the
cycle rules, the clock, reset and scan leaves, the drive of each new load and the sign-off configuration. Row E8 is
a fault that a bench probe found while the flag's runs were written. Rows Q1 to Q11 come from the review of release 1.7's mend of row
E8, made before the fix from the requirements, the specification and the proposal alone. It worked every reset of
either domain at its shortest and longer, the two overlapping in each order, a request in the first cycle that
``host_in_ready`` is high and one in every cycle, the Gray count's sampling at its asynchronous and synchronous
clears, the count's bound over the clock range, the constraints and the planted faults. Rows L1 to L4 are findings
of the bench run with a model of ``pfs_sync`` whose first stage may resolve a cycle late, on release 1.7's RTL (run
record Synchronizers that resolve late). Rows N1 to N7 are faults of release 1.7 found by simulation at its ports at
16 and 8 channels with sclk at 10.0 and 12.8 ns, and by reading its constraints. Each was first shown by a bench
test on release 1.7's RTL (run record Release 1.7's faults in the bench) and is mended in release 1.8.

The covering tests are listed as planned, and runs/ records which of them have run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With one enable for the whole filter bank and FFT, a gap in ``smp_valid`` pushes the empty slot between two
       stages into a delay line, and X and Y are swapped in every later spectrum.
     - serious
     - A valid bit travels with the data, and each stage advances on the valid at its own input.
     - bench run gaps
   * - R2
     - The predictor steps through dumps whose length depends on ``host_out_ready``, so the host cannot tell at which
       spectrum a new polynomial takes effect. A 1 ms stall moves it by 2,441 spectra, 0.62 turn for a 1.6 ms pulsar.
     - serious
     - A 48-bit spectrum counter is zeroed at the armed PPS, a commit names the count at which the phase model loads,
       a count already passed is rejected, and each header gives its first spectrum count.
     - bench runs commit and backpressure
   * - R3
     - Taking the configuration when its request arrives changes bins in mid-profile, and waiting for a boundary
       stalls the inbound link for an unknown time.
     - minor
     - An explicit commit packet. The scale set loads at the next sub-integration, and ``host_in_ready`` is low from
       the commit to the acknowledge.
     - bench run commit
   * - R4
     - Counted from the detector's register, the fold reached write-back in five cycles, and in six when a vector
       waited for parity, against the four allowed.
     - serious
     - The even-cycle E0 register at the detector output drives the read address directly, and the lanes re-register
       only the Stokes value. E0 to E4 is four cycles.
     - RTL assertion on the read to write-back distance, placed timing of the E0 to macro paths (flow run)
   * - R5
     - At 8 channels a radix-2^2 FFT needs an even number of radix-2 stages, and log2(8) = 3.
     - minor
     - One radix-2^2 stage pair and one radix-2 stage.
     - model tests at 8 channels; the RTL synthesizes at 8 channels, but no bench run covers that size, since
       the bench may not override parameters
   * - R6
     - A profile FIFO of four words is paced by the Gray-pointer round trip at about 45 ns a word, and a dump takes
       185 us.
     - minor
     - The FIFO holds 16 words.
     - bench run workload (dump time)
   * - R7
     - A reset of one domain alone clears only its own FIFO pointer. The other side then reads stale words, and every
       later packet is misframed.
     - serious
     - Each reset reaches the other domain through a synchronizer and holds both sides of every crossing. A cut packet
       ends with a truncated trailer, and the next starts with a header.
     - bench runs srst and hrst
   * - R8
     - After a reset of the sclk domain alone its configuration returns to reset values while the register file keeps
       the host's, and every spectrum folds into bin 0.
     - serious
     - The register file is copied again when the reset ends, and the predictor stays unarmed until the next arm.
       Release 1.5 worked it again: without the copy ``host_in_ready`` rises before the sample domain takes requests
       again, and the ``srst`` run now checks that edge.
     - bench runs srst and status, sign-off fault ``scale_copy_dropped``
   * - R9
     - An alternation check alone lets the stream start on Y after reset, or run on after a lost Y, with X and Y
       swapped, so Q and V change sign.
     - serious
     - The stream starts on the first valid X after reset, and alternation errors are counted (refined by S1).
     - bench run alternation
   * - R10
     - With every difference at a 2^-64 step, the truncation of the third difference grows as n^3/6 steps, 8.4 of 64
       bins after one second at 16 channels and more than a turn at 8.
     - serious
     - Each difference has its own binary point (2^-72, 2^-96 and 2^-128 turn).
     - model one-second predictor test, bench run golden
   * - R11
     - An hclk reset between the synchronized request and the sclk capture clears the register file, and the capture
       mixes old and new bits.
     - minor
     - The register file's data registers have no reset. Only the request and the control are reset.
     - bench run hrst
   * - R12
     - ``addr0[8:2]``, ``clk0``, ``csb0`` and ``web0`` lie on the macro's left edge, up to 185 um from the channel. A
       column flush against the die edge cannot reach them, and their drivers must stand within about 100 um.
     - serious
     - Every column has a gap with powered, tapped rows on its side-pin side, and no column stands at the die's side
       edges.
     - placed timing and slew of the side pins (flow run)
   * - R13
     - Port 1's ties are not all on the far edge. ``addr1[8:7]`` are in the channel, ``addr1[6:2]`` and ``csb1`` on
       the right edge.
     - minor
     - Ties stand in the channel, in the gaps and margins beside the right edges, and in a strip at the far edge.
     - routed DRC (flow run)
   * - R14
     - The half-cycle read budget was taken as about 6 ns. With the derate of the typical-only view, the uncertainty
       and the full skew it is 4.8 ns, and ``dout0`` drives at most 27.6 fF.
     - minor
     - The read register is placed within 150 um of its ``dout0`` pin, against a budget of 4.8 ns.
     - placed timing of the ``dout0`` paths at the slow corner (flow run)
   * - S1
     - The input X0 Y0 X1 X2 Y2 X3 Y3 with Y1 lost put two X samples in a row into the filter bank, and X and Y were
       swapped in every later spectrum.
     - serious
     - Pairs are formed in the sample input and only complete pairs are forwarded. An X followed by an X is
       discarded.
     - bench run alternation, model sample-input tests
   * - S2
     - ``hrst_n`` cleared the sclk side of the profile FIFO asynchronously, at any point of an sclk cycle. The write
       pointer fell to zero mid-cycle while the dump control, which the clear did not reach, sampled paths from it,
       and some of its state bits took the old pointer and some the new.
     - serious
     - Each reset acts asynchronously on its own domain only. The other domain sees it through a synchronizer as a
       synchronous clear.
     - bench runs srst and hrst
   * - S3
     - An ``hrst_n`` pulse during a dump left the sclk side dumping into a FIFO whose host side had restarted. The
       host's first packet after the reset began with accumulator words, and the words not yet dumped were added to
       the next profile.
     - serious
     - An hclk reset seen in the sclk domain aborts any dump, clears every accumulator word and starts a new
       sub-integration. The first outbound word afterwards is a header.
     - bench run hrst
   * - S4
     - An arm commit with load count 0 was checked against the spectrum counter, which still held its count from
       before the arm, and was rejected as passed. No phase model could be in force at spectrum 0.
     - minor
     - While the block is armed and waits for the PPS, a load count counts from the coming spectrum 0 and is not
       checked against the counter.
     - bench run arm_count
   * - S5
     - Without filling, a gap of 1,000 cycles (12.8 us) left every later spectrum 31 spectra behind sky time while the
       predictor stepped once per spectrum. The fold phase lagged by 0.008 turn, half a bin, for a 1.6 ms pulsar.
     - serious
     - Missing sample times are filled with zero pairs, so spectra and the predictor stay tied to sclk.
     - bench run gaps
   * - S6
     - A second phase-model commit arrived while the first still waited for its count. Replacing the first would fold
       the spectra between the two counts with the old model and not tell the host.
     - minor
     - The waiting phase model is kept. The further commit is rejected and reported in the status packet.
     - bench runs commit and status
   * - F1
     - The shift mode held ``scan_en`` at 1 by case analysis, so its tree to the scan flops was never timed and its
       10 ns port budget was not held, although it falls before every capture edge.
     - serious
     - Only ``test_mode`` is constant in the shift mode. ``scan_en`` is data with the scan ports' budget, and repair
       builds and times its tree at both corners.
     - ``runs/scan-enable.rst``, sign-off slack
   * - F2
     - From random register values with the clocks running, ``block_aligned`` and ``read_write_high`` fired before
       the reset had acted, so a failing check did not always mean a fault.
     - minor
     - Every assertion waits until its domain's reset has been applied and released for four cycles, and from
       release 1.8 it is off in test mode until the next reset (row N6). Synthesis skips the enable, and the
       netlist is unchanged.
     - ``make xcheck``, order ``clocks_first``
   * - F3
     - The serpentine stitch put chain ends up to 2.9 mm from the scan pins, whose 10 ns budgets hold in the func
       mode too. A placement change moved a head onto a flop with 0.2 ns more SCD setup, and the setup slack at ss
       fell to +0.042 ns.
     - serious
     - Each chain starts at the flop nearest its ``scan_in`` pin and ends at the flop nearest its ``scan_out`` pin.
     - ``runs/timing-paths.rst``, ``make paths``
   * - F4
     - The router ended with markers at the notch and beside lane 0's macros, and global routing overflowed. A 1 um
       keep-out inside the notch and a met4 strap in the lower arm's margin drew the met5 straps within spacing of
       the notch, trunks climbed a macro's side at 0.47 um, and logic filled the gap at the inner corner.
     - minor
     - The keep-out is gone and met4 is blocked along the notch edge, met4 beside each macro side is blocked while
       routing, and global placement is kept out of gap 1-2. The pins' zero-area touches of the notch stay listed
       as false.
     - ``runs/route-2.rst``
   * - F5
     - Fed only at the strap ends, as the chip can feed met5, four single-cut via4s onto the outer macros' rings
       carried up to 3.03 mA against the kit's 2.49 mA a cut.
     - minor
     - The met5 straps are 3.2 um wide, so each of those vias has two cuts.
     - ``runs/ir-edge.rst``
   * - F6
     - The memory's abstract gives its input pins no gate area, so the sign-off's antenna check could not fail on a
       net into a macro.
     - minor
     - The floorplan and the sign-off read a copy of the abstract with 0.06 um^2 of gate area on each input pin.
       The layout is unchanged.
     - ``runs/antenna-memory.rst``, sign-off antenna check
   * - F7
     - With the PPS soon after a reset, the first sub-integration after an arm started a block after its load count,
       because the start was decided two blocks ahead only if the clear after reset had already ended.
     - minor
     - The first start is decided when the clear ends within one block, and the documents say when it still moves.
     - ``runs/bench-8.rst``, ``make bench-8`` golden run
   * - P1
     - The read multiplexers of the addressed stores add about 1,700 cells, most with five or more signal pins and
       therefore padded, to the flop-dense arm that already ended global routing over capacity.
     - minor
     - The size is stated in the specification, and the new layout's congestion is read and recorded.
     - ``runs/power-1.rst``, global route of the new layout
   * - P2
     - The write data of each store now drives every word of the line (15, 7 and 3 words in FFT stages 0 to 2, 31 in
       the filter bank) instead of one flip-flop, so the paths into the line grow by the fanout buffering.
     - minor
     - Timing is judged at placement and global route on the new word endpoints, with the flow's repair.
     - ``runs/power-1.rst``, sign-off slack check
   * - P3
     - In test mode every gate is open, so a word enable that is stuck at zero passes scan shift and capture, while in
       operation it leaves one word of each line stale.
     - minor
     - None in the design. The word enables are as observable as the profile FIFO's entry enables, and the
       specification states that scan does not test them.
     - bench runs, whose outputs read every word
   * - P4
     - The specification's clock-gate table and size paragraph did not describe the per-word gates and read
       multiplexers.
     - minor
     - The specification gives the stores, their gates and the cell count.
     - reading of the specification
   * - M1
     - The saving was estimated from the clock pins alone at 14 mW, while every internal power figure of the macro's
       view sits on its two clock pins, 34.5 mW for the eight at release 1.0, so gating both clocks at the workload's
       share of selected cycles (18%) would save about 28 mW, and at sustained folding (about 49%) about 18 mW.
     - minor
     - The figures are stated as estimates from the macro's typical view. Only ``clk1`` is gated (row M2 and
       ``runs/power-1.rst``), which saves its whole 17.3 mW whatever the workload.
     - ``runs/power-1.rst``, ``make power`` and the sign-off's power check
   * - M2
     - With ``clk1`` on the gate of ``clk0``, one gated net runs about 1,030 um round each macro from the port-0
       corner to the port-1 corner, beyond what the gate can drive within the slew limit, and every later edge on the
       unused port is wasted power.
     - moderate
     - Port 1 has its own gate beside its pin, enabled only while the fold clears the memory after reset, which keeps
       its select register at the tied value and its clock pin timed.
     - clock report, sign-off clocks and electrical checks
   * - M3
     - The specification said that ``clk1`` is tied low, while the RTL drove it with the clock, and its clock-gate
       table had no row for the macros.
     - minor
     - The specification describes the gate of ``clk1`` and why ``clk0`` has none.
     - reading of the specification
   * - C1
     - Each new cell was to be placed at the mean of the cells that it connects to, which puts a lane's fold flag
       hundreds of microns from the lane's overflow term, on the E3 path of the 32-bit add at ss. The first ECO run
       showed it: the flag of lane 1 missed setup by 1.73 ns and the lane's own sum by 1.61 ns.
     - serious
     - A new gate that taps a start net with less than 3 ns of setup slack is placed at that net's driver, so the
       long wire falls on the flag's own output, which has the cycle to itself. Repair then buffers the new nets
       only, with every start cell and untouched start net kept from it.
     - ECO run record, sign-off slack
   * - C2
     - A clamp term taken from the lane's raw overflow would be set by dump reads and by stale values ahead of a
       start, and would be unknown after a reset in a four-state run.
     - moderate
     - The lane's ``clamped`` is the overflow of a fold update alone (the fold valid at E3), and the specification
       says so.
     - bench runs with dumps and starts, unknown-output check
   * - C3
     - If the detector's clamp bits were taken at E0, a vector held for one cycle by the parity hold would take its
       neighbour's bits.
     - minor
     - No change: ``det_clamped`` takes ``d_clamp`` in the cycle in which the vector reaches the fold, with
       ``fold_vector``, before the parity hold.
     - bench runs with gaps, which move the parity
   * - C4
     - The plan set no bound on how far legalization may move a new cell in a full channel, and a new cell could
       take the padding site of a locked start cell.
     - moderate
     - The ECO reports each new cell's distance from its wanted place, the legalizer keeps the padding of every
       cell, and the product rules are checked on the final database. A broken rule stops the release.
     - ECO run record, product rules report
   * - C5
     - A new flip-flop stitched after a hold buffer or a lockup latch would bypass the hold fix between its
       neighbour and the next flop.
     - moderate
     - A new flip-flop follows only a neighbour whose output feeds the next flop's scan input directly, and takes
       over that input, so every hold buffer of the chain stays. Hold in the shift mode is judged at ff and ss.
     - sign-off slack in the shift mode, scan flush
   * - C6
     - The new flip-flops lengthen the chains beside the fold and detector, which the plan did not record.
     - minor
     - The chain lengths are recorded, and the scan flush runs through all eight chains of the final netlist.
     - scan flush
   * - C7
     - A start net equal to the wanted one only with ``test_mode`` at 0, such as a reset before the test bypass,
       would reset the new flip-flops during a shift.
     - moderate
     - The patch simulation drives every port, ``test_mode`` and ``scan_en`` included, with random values, so a net
       is taken only where it matches in every mode. The equivalence checks prove the result.
     - equivalence checks, scan flush
   * - C8
     - Random values almost never reach a sum or a shifted value exactly at a bound, so a start select that also
       fires at equality could be taken for the clamp term.
     - moderate
     - The sign-off's equivalence checks prove the patched netlist, and a failure stops the release. The model
       tests and the bench include exact-bound values, which must not set a flag.
     - equivalence checks, model tests, bench
   * - C9
     - The plan did not say how the frozen check treats fill, resized start cells, clock leaves with new sinks and
       neighbours that the router moves.
     - minor
     - Fill is not counted by the frozen check. No start cell is resized. The new flip-flops are excepted by name
       from the clock tree, and the rerouted neighbours are counted in ``nets_rerouted``.
     - sign-off frozen check
   * - C10
     - A start database that differs from release 1.1 would give a release that is not an ECO of it.
     - moderate
     - make checks the start DEF against the SHA-256 of release 1.1 before the ECO and stops on a mismatch.
     - ``make eco``
   * - V1
     - The specification argued that the hclk domain sees the shortest ``srst_n`` pulse because two sclk cycles are
       longer than one hclk period. At 10.0 ns two cycles are 20 ns, one hclk period, and a pulse whose edges fall at
       two hclk edges could be missed, with the profile FIFO's pointers then out of step.
     - moderate
     - No RTL change. The hclk domain already takes the clear from the output of the sclk reset synchronizer, which
       is low from the fall of ``srst_n`` to the second sclk edge after its rise, at least 30 ns at 10.0 ns. The
       specification now gives that argument.
     - bench run srst, crossing check
   * - V2
     - The crossing bound of one sclk period leaves no margin for the profile FIFO's write pointer, which can step on
       every sclk cycle. Two Gray bits that change on consecutive steps, one on a 9.9 ns path and one on a 0.4 ns
       path, reach the first hclk stage in the wrong order and show a pointer one ahead of the words written.
     - moderate
     - The write pointer's Gray bits into hclk are bounded to 5.0 ns, half an sclk period. The same fault was open at
       12.8 ns.
     - sign-off slack (max delay), crossing check
   * - V3
     - The plan's power figure adds the 8 mW macro budget to an instance power that already holds the macros' own
       view.
     - minor
     - The figure is the sign-off's ``power_mw``, which adds the limits' macro budget to the Liberty power, and the
       goal of 140.0 mW is set on that figure: release 1.2's 56.7 mW of instance power scaled to 100 MHz, 5% more,
       and the 64 mW budget. The records say so.
     - sign-off power check and goal
   * - V4
     - The cells draw about 11% more current at 100 MHz on an unchanged grid, and the plan gave no drop figure.
     - minor
     - The release run judges static IR drop with the 100 MHz workload, and the drop with the straps fed at their
       ends is run too.
     - sign-off IR check, ``make edge-ir``
   * - V5
     - The trial's slacks come from the flow's own parasitic estimate, hold at ff was 0.08 ns against the flow's
       0.1 ns margin, and the routed setup of +1.24 ns exceeds the 1.0 ns synthesis margin.
     - moderate
     - The release run gives the sign-off's extracted figures. Timing repair after the tree and after global routing
       resizes the arithmetic paths, which the synthesis estimate does not count, so the routed slack can exceed the
       margin. Hold is repaired with 0.1 ns of margin at ff, and the sign-off target is 0.
     - sign-off slack at ss and ff in both modes
   * - V6
     - The ``DET_SHIFT`` table's one-second column counts 38,147 sums per second, which is 48,828 at 100 MHz, so each
       recommended value is one too low there.
     - minor
     - The table gives the one-second column for both products.
     - specification
   * - V7
     - The predictor's ranges, steps and one-second bound were given for a 409.6 ns spectrum only, and the model's
       one-second test ran 78.125 MHz alone. At 100 MHz the bound over one second grows from 6.6e-10 to 1.1e-9 turn.
     - moderate
     - The specification gives both spectrum periods, and the model tests one second at both products against the
       bound of its span.
     - model tests
   * - V8
     - The exception that removes the scan ports' setup checks in the func mode also covered the hclk chain, whose
       ports keep 10 ns of their 20 ns clock.
     - minor
     - The exception names only the ports of the sclk chains, found by the clock of each chain's flops.
     - sign-off exceptions and slack
   * - V9
     - Several figures that follow the period were left at 78.125 MHz: the sample clock, the channel spacing, the PPS
       hold-off, the longest sub-integration, the Gray round trip and the sclk part of the dump pause.
     - minor
     - Each figure that depends on the period gives both products.
     - specification, interface
   * - V10
     - The first routed layout at 10.0 ns drew 138.2 mW by the sign-off's power check, against the goal of 140.0 mW,
       with global routing 23 edges over capacity. Spreading the placement until routing fits raised the own report
       from 139.1 to 142.8 mW, and it lengthened the clock tree.
     - serious
     - ``clk0`` of each macro is gated by the port's select, as ``clk1`` is by the clear, so the macros' clock pins
       draw power only in selected cycles. The gate's enable comes from the registers that drive the select, and a
       read still completes on the gated clock's falling edge.
     - sign-off power check, bench, equivalence checks, clock report
   * - V11
     - On layouts spread for routing, the clock report gave an sclk insertion delay of 3.69 and 3.82 ns, over the
       3.5 ns limit. The tree reached the predictor's two model gates 1.8 to 2.5 ns before their last registers,
       because each gate drove a whole model (784 and 544 flip-flops) across the predictor's area, and every other
       branch was padded to match.
     - moderate
     - The waiting and the active model each have a gate for the count and phase, one for the differences and one
       for each quarter of the offsets, all with the model's enable, so that no gate drives more than about 160
       flip-flops. The registers and their loads are unchanged.
     - clock report, bench, equivalence checks
   * - T1
     - A capture cycle loads the macros' read data into the fold's read registers, but while the chains shift the
       macros are clocked with arbitrary selects and addresses, so that data is not known from the loaded state. A
       capture test that compares every flip-flop with its expected next state fails on those bits.
     - moderate
     - The capture test evaluates the next state in three values, counts every flip-flop whose next state depends on
       a macro's read data as unknown, masks it and reports the count. It evaluates with ``test_mode`` high, so the
       reset synchronizers pass the reset pins.
     - capture test
   * - T2
     - The gates of the macros' ``clk0`` and ``clk1`` drive no scan flip-flop. An enable stuck at 0 or 1 passes every
       scan pattern, and in operation a stuck-0 ``clk0`` enable leaves a lane's words stale.
     - moderate
     - No change to the design. The specification says that scan does not observe these gates. The capture test
       counts the edges at each macro's clock pins in the capture cycle, and the simulation checks of ``pfs_sram``
       compare every edge with the select or the clear in every bench run.
     - capture test, bench
   * - T3
     - A gate whose test pin stays on ``test_mode``, or is tied low, passes both equivalence checks (which hold both
       test inputs low) and the scan flush (where both are high). Only a capture with that gate's enable low shows it.
     - moderate
     - The floorplan check traces every clock gate's test pin to ``scan_en`` through buffers only, and allows no
       other pin than the reset synchronizers' selects on ``test_mode``. The capture test has, for each kind of gate,
       one case with the enable low and one with it high.
     - floorplan check, capture test, bad inputs
   * - T4
     - Leaving test mode without a reset starts the functional logic from the last unloaded state (the profile
       FIFO's pointers, the configuration request, the fold) with the memories' contents undefined. A change of
       ``test_mode`` while both inputs of a synchronizer's select are high can glitch the domain's reset.
     - moderate
     - The specification and the integration notes give the order to leave test mode: ``scan_en`` low, both resets
       asserted, ``test_mode`` lowered while they are asserted, then released with the clocks running.
     - capture test (its exit from test mode), bench run srst (resets in test mode)
   * - T5
     - With both clocks pulsed on the capture edge, an hclk flip-flop near the host edge can change a crossing path's
       data before the far sclk register, clocked up to 3.5 ns later, takes it. Crossing paths have no hold check.
     - moderate
     - Each capture cycle clocks one domain only, and the specification states that order for the tester. Crossing
       paths then start at registers whose clock is stopped.
     - capture test (one clock a case)
   * - T6
     - The plan named hold at ff only for ``scan_en`` at the gates' test pins, and the specification gave the shift
       mode no uncertainty.
     - minor
     - The sign-off times hold in the shift mode at ff and at ss with 50 ps of hold uncertainty, and the
       specification's clock table gives the shift mode's uncertainties.
     - sign-off slack, shift mode
   * - T7
     - A check that each macro clock runs only when its port is selected fires on every shift edge, where ``scan_en``
       opens the gates.
     - minor
     - The checks in ``pfs_sram`` count a high ``scan_en`` as allowing the edge, and take the enable as the gate's
       latch holds it at the rising edge, so that a reset that closes the gate while clk is low is allowed too.
     - bench, capture test
   * - T8
     - The specification still said that ``test_mode`` forces every gate open and that scan does not test the gates'
       enables.
     - minor
     - Both statements are rewritten, with the macros' gates as the exception.
     - none
   * - U1
     - The metal-only ECO was to be checked by the frozen check, equivalence and the bench alone, with no timing, slew, antenna, DRC or LVS check on the new masks, although an ECO has a sign-off configuration of its own with the same limits.
     - serious
     - The specification's section Metal-only ECO has the mend signed off like a release on its own configuration with a ``[frozen]`` table, and the project's own reports run on it.
     - procedure only; the trial ran the frozen check, equivalence and the bench
   * - U2
     - Under the clock units no place was given where a spare flip-flop takes its clock, and a tap on a trunk would break the double spacing and the balance.
     - serious
     - A spare flip-flop takes the leaf net of a driver of the same clock and gate within 150 um, which adds one load to the 24 of that driver.
     - procedure only, not yet tried
   * - U3
     - The spare flip-flop was a ``dfrtp_2``, which no chain can take, so a register mend would leave the block short of full scan.
     - serious
     - The spare is ``sdfrtp_4`` with its scan input and enable tied low; a mend links it into the nearest chain of its clock.
     - scan flush and capture on the release; a mend into a chain not yet tried
   * - U4
     - The ECO's start was not tied to the database that taped out, and the keep list did not name the supply layers.
     - serious
     - The ECO refuses a start whose DEF has another SHA-256 than the release record gives, and the frozen table keeps met5 and via4; the ECO script checks the supply wiring itself.
     - eco-start refusal (bad inputs), frozen check of the trial
   * - U5
     - The clock units had been tried on three layouts without spares, one of which stopped in the clock-trunk reroute, and no hold or shift figures were given.
     - serious
     - The three placer starts were taken to the final stage with the spares in, with setup, hold and shift figures, overflow and the clock report for each (run record Clock tree structure of release 1.5).
     - three layouts with spares
   * - U6
     - The proposal's count of about 50 groups contradicted the specification's 131 groups at a 125 um reach.
     - moderate
     - The spares are the x4 sizes, whose drive gives a reach of 230 um, and about 50 groups cover the block, 2.4% of the cells.
     - spare reach on the release
   * - U7
     - The spare flip-flop, with its reset tied high and its clock low, kept an undefined state.
     - moderate
     - Every input, the reset included, is tied low, so the flip-flop holds 0.
     - spare reach checks the ties
   * - U8
     - The reach assumed one load on a straight route, while a mend takes over a whole net and routes detour.
     - moderate
     - The specification states the load case, and the slew of a mended net comes from its sign-off.
     - mend sign-off
   * - U9
     - Beyond their reach the stacked gates need two inverters to keep the polarity, and a group had two.
     - moderate
     - Each group has three inverters, and the specification says a group serves one such far mend.
     - none
   * - U10
     - A mend could not add an antenna diode, and none was at hand.
     - moderate
     - Each group has an open ``diode_2``.
     - spare reach checks it open; its use by the ECO script is not yet written
   * - U11
     - The leaf buffers of product rule 1 were not defined for the clock units.
     - moderate
     - The drivers and the macros' buffers are the leaf buffers, and the nets above them are trunks (section Clocks and resets).
     - product rules on the release
   * - U12
     - The macros' clock pins hang on a long leaf wire that the tree builder does not see.
     - moderate
     - The clock report counts the macros' clock pins in skew and insertion, and the sign-off times the read path and hold at the macro pins.
     - clock report, sign-off slack
   * - U13
     - Chain neighbours in different units see the units' skew on their shift paths at ff.
     - moderate
     - The shift mode's hold is repaired and signed off at ff and ss like the func mode.
     - sign-off slack, shift mode
   * - U14
     - Equivalence and test with spares present were stated as wishes.
     - moderate
     - The spares carry no register of the RTL; the sign-off's equivalence checks pass with them in, and the flip-flops are constants at 0.
     - sign-off equiv and rtl
   * - U15
     - The placement's check passes over unclocked spare flip-flops by name.
     - moderate
     - The floorplan check counts a spare flip-flop only while its clock pin is on its group's low tie; the placement's filter stays by name.
     - floorplan check; the name filter is listed as open
   * - U16
     - The specification lacked the clock units and the ECO procedure.
     - moderate
     - Both are in the specification (sections Clocks and resets and Metal-only ECO).
     - none
   * - U17
     - Nothing recorded which spares a mend had used.
     - moderate
     - The hand-off's list of spares has a state column, free or used.
     - hand-off
   * - U18
     - The lattice was not said to be centred.
     - minor
     - The specification says so.
     - spare reach
   * - U19
     - The padding statements did not match the rule.
     - minor
     - The specification states which spares are padded and why.
     - product rules
   * - U20
     - The blockage in gap 1-2 where groups may stand is not in the floorplan section.
     - minor
     - No change; the spares section names it.
     - none
   * - U21
     - Each group's low tie net carries every input of the group.
     - minor
     - The sign-off's fanout check covers the tie nets.
     - sign-off electrical
   * - U22
     - The cost of unused spares was not stated.
     - minor
     - The run record gives the area and the count.
     - none
   * - U23
     - Two synthesized counts were given for one RTL.
     - minor
     - 30,864 is the count of release 1.4's and 1.5's synthesis; 31,194 was release 1.3's.
     - none
   * - U24
     - Power and supply drop were not given for the new clock.
     - minor
     - The release run gives power and IR drop.
     - sign-off power and IR
   * - E1
     - The proposal took the status state and the state with no dump in the second read stage from two nets with x1
       drivers (and2b_1, nor2b_1), each run 150 um or more out to group 43; the slew came to 0.77 and 1.36 ns and the
       header path to ``out_data[20]`` lost 1.66 ns (from +2.03 to +0.37 ns at ss on the tool's extraction).
     - serious
     - The edit takes the state from ``write_state[1]`` (sdfrtp_4), the x2 inverter of ``write_state[2]`` into an
       and2_4 input and the writer's issue net behind its clkbuf_8, and the decode for the multiplexer from an or3b_4;
       the long legs to group 35 are driven by nand2_4 and mux2_4. Worst new slew 0.368 ns, and the worst path of the
       block is unchanged.
     - run record Lost-request flag in metal, sign-off slack and electrical
   * - E2
     - The waiting count's nand4_1 was to drive an inv_4 input and 27 um of wire, which alone exceed its slew limit.
     - serious
     - The nand4 drives an and2_4 input (about 2.4 fF) used as a buffer, with its other input tied high.
     - sign-off electrical
   * - E3
     - The proposal had no bench or model change, so neither the flag nor its faults would be seen.
     - serious
     - The bench and model patches add runs for a loss, the clear, both resets and the flag staying clear in every
       other run, and the flag's faults are planted in the sign-off.
     - sign-off bench and faults
   * - E4
     - The spare flip-flop keeps its instance name, so nothing ties it to ``u_fold.status_lost``.
     - minor
     - The edit file names the register that the spare becomes, and the capture test compares it as that register.
       The sign-off's equivalence pairs it by its function (8,521 of 8,521 registers proved).
     - sign-off equiv, capture test
   * - E5
     - The rule that put a loss "after" the write of word 3 into the FIFO did not match the RTL, which clears the flag
       in the cycle that issues the word, and the ports cannot see that cycle exactly.
     - minor
     - Vanilla-PFS interface gives the rule on the issue cycle and leaves free, at the ports, a request within three
       sclk cycles of the issue of a word 3.
     - bench runs keep away from that window
   * - E6
     - The long legs to the multiplexer's select and to the old data input could break the antenna rule, and only
       group 35's diode stands near those gates.
     - minor
     - The ECO script's antenna check found no violation on the routed nets, so no diode was needed.
     - ECO script antenna check, sign-off antenna
   * - E7
     - The proposal listed neither the mcon landing check nor the start's SHA-256 check, and gave straight-line
       distances.
     - minor
     - Both checks are in the procedure; distances in the record are in x plus y.
     - ECO script, make eco-start
   * - E8
     - Two status requests taken back to back within 7 hclk cycles after ``hrst_n`` rises are both dropped, with no
       packet and no lost-request flag (a probe gave 0 of 2 answered with 0 to 6 idle cycles, 2 of 2 from 7 on). The
       sample side holds its copy of the request toggle at its reset value for 15 sclk cycles after the clear and
       then sees only the toggle's parity. This breaks the rule that each request is answered.
     - serious
     - Mended in release 1.7, an all-layer revision: the host side counts status requests in a 4-bit Gray count
       and the sample side passes one request in each enabled cycle in which the synchronized count differs from
       its own count of requests passed (Vanilla-PFS specification, section Clocks and resets). Rows Q1 to Q11
       are the review of the fix.
     - bench run ``reset_requests``, which failed on release 1.6's sources (32 of 252 cases at 10.0 ns) and passes
       at 10.0 and 12.8 ns and at 8 channels; fault ``status_parity_only`` (run record Status requests after a reset)
   * - Q1
     - The proposal did not say how release 1.7 is built, and a metal-only ECO on release 1.6 could not hold about
       15 flip-flops, two Gray incrementers and two synchronizers from spares, whose stages would lie in groups
       hundreds of um apart. Holding ``host_in_ready`` low after ``hrst_n`` until the sample side is enabled was
       offered as a smaller fix.
     - serious
     - Release 1.7 is an all-layer revision laid out anew in release 1.2's footprint, so the synchronizer is an
       instance of ``pfs_sync`` like every other. ``host_in_ready`` keeps its meaning, so the smaller fix was not
       taken.
     - the release run of release 1.7
   * - Q2
     - A commit taken in the window after ``hrst_n`` behind three status requests is captured in the first enabled
       cycle, while the requests drain one per cycle after it, where the shared synchronizer had kept their order.
     - moderate
     - No outcome changes: the status packet gives the state at the time it is sent, and whether the answer to a
       request taken before a commit shows that commit is free (Vanilla-PFS interface, section Ordering). The
       status and commit synchronizers are now separate instances.
     - bench run ``reset_requests``, case of three requests and a commit after ``hrst_n``
   * - Q3
     - The count and ``hclear_s`` cross on paths bounded separately to 10 ns, so a mixed sample of the count's
       asynchronous clear can reach the compare up to two sclk cycles before ``hclear_s`` and give one request
       pulse per cycle, where the toggle gave at most one.
     - moderate
     - Since release 1.8 the constraints keep ``hclear_s`` ahead of the count's bits at the first stage (row L3),
       so it blocks the compare before a mixed sample arrives. ``hclear_s`` also empties the fold's waiting count,
       its writer, the lost-request flag and both sides of the profile FIFO with priority, so no packet from such a
       pulse can leave. The specification states both.
     - ``make sync-random`` with the path into ``u_hclear_sync`` delayed by 1.0 to 9.5 ns: up to 53 mixed samples a
       run passed as requests, and every run gave ``BENCH PASS`` (run record Synchronizers that resolve late)
   * - Q4
     - Two figures of the argument were short: the host side's clear after ``srst_n`` comes up to 90.6 ns after the
       sample reset falls and reaches the compare 110 ns after the sample side leaves reset (113 ns at 12.8 ns),
       and the window after ``hrst_n`` is 253.2 ns, not 243.2 ns.
     - minor
     - The specification gives the corrected figures; both margins stand (150 and 192 ns of settle, 12 hclk edges
       and at most 10 requests).
     - none
   * - Q5
     - The proposed assertion compared the counts modulo 16, so a wrap would read as a small backlog, and it was off
       in the window where the count runs ahead.
     - moderate
     - The assertion compares unbounded simulation copies of the requests taken and passed, and holds their
       difference to 0 to 12 in every enabled cycle. A copy of the RTL with the bound set to 0 fails every run
       that sends a request.
     - every bench run; fault ``status_gray_bit3``
   * - Q6
     - The run sent requests only after each reset, so the clear of a non-zero count, the sample side's count held
       at 0 and overlapping resets were not exercised.
     - moderate
     - The run gains requests before and during each reset and overlapping resets in both orders. Faults
       ``status_taken_kept`` and ``status_count_kept_by_sclear`` break the two clears.
     - bench runs ``reset_requests``, ``srst`` and ``hrst``
   * - Q7
     - With at most three requests a case, bits 2 and 3 of the count never changed and the worst backlog of 10
       requests was never reached.
     - moderate
     - The run gains a case that offers a request in every hclk cycle from the first cycle ``host_in_ready`` is high
       after the shortest ``hrst_n``. Fault ``status_gray_bit3`` breaks the increment at bit 3.
     - bench runs ``reset_requests`` and ``arm_count`` then ``lost_request``
   * - Q8
     - At 10.0 ns the clocks stand at 2:1 with a fixed phase, so the races of the argument do not appear in RTL
       simulation, and no synchronizer model gives a late stage.
     - moderate
     - The run varies the hclk phase against sclk from case to case and runs at 12.8 ns as well. A synchronizer
       model with a random late stage was not written; the races rest on the argument of the specification.
     - bench run ``reset_requests`` at 10.0 and 12.8 ns
   * - Q9
     - The one planted fault, the parity compare restored, shows only that the old fault is caught.
     - moderate
     - Four faults are planted: ``status_parity_only``, ``status_taken_kept``, ``status_count_kept_by_sclear`` and
       ``status_gray_bit3``, each with the run that must catch it.
     - sign-off faults
   * - Q10
     - Carrying the Gray count and the commit toggle in one synchronizer instance could make the crossings check
       read five unrelated bits as one bus, and the specification listed three kinds of crossing.
     - minor
     - The count has its own instance, ``u_status_sync``. The constraints find every crossing by its clocks, so they
       need no change, and the specification lists the status requests as a fourth kind.
     - sign-off crossings
   * - Q11
     - "Every request taken after a reset ends is answered" is false where a later reset begins before the
       request's packet starts.
     - minor
     - The interface row says so.
     - bench run ``reset_requests``, overlapping resets
   * - L1
     - Where ``srst_n`` falls just before an hclk edge and ``u_sclear_sync`` resolves a cycle late, ``host_in_ready``
       falls at the third hclk edge after the fall and a status request taken at that edge is dropped. Vanilla-PFS
       interface, sections Resets and Ordering, gives exactly the second edge for both, which no synchronizer can
       keep for an asynchronous pin.
     - minor
     - The interface now says that an edge counted from a reset pin comes one later where the pin changes inside
       the first stage's window (section Resets). The bench still checks the second edge, so the model's runs stay
       listed misses until it allows both.
     - ``make sync-random``, 21 listed misses of ``srst`` and ``reset_requests``
   * - L2
     - An ``hrst_n`` that falls two sclk cycles before ``pfs_subint`` marks a block as the first of a
       sub-integration lets the marked block reach the fold during its clear. The fold does not fold it and the next
       sub-integration starts after the clear, but the assertion ``start_after_clear`` fails, against "The fold must
       be idle when the first block reaches it" (Vanilla-PFS specification, section Sub-integrations). The RTL's own
       synchronizer gives it with a forced reset, and the bench's ``hrst`` run never puts a reset there.
     - minor
     - Mended in release 1.8 (row N6).
     - ``make sync-random``; bench run ``early_arm_then_clear_start``
   * - L3
     - If the path from ``srst_n`` into ``u_sclear_sync`` is 7.0 ns or more slower than the profile FIFO's write
       pointer bits into hclk, a mixed sample of the cleared pointer is read before ``sclear_h`` blocks it. Status
       packets without a request followed at 7.0 ns, and a stale word left as a packet's first word at 9.5 ns. Each
       path is bounded to 10.0 ns on its own, so the constraints allow it.
     - serious
     - Mended in release 1.8. The functional constraints hold each clear's arrival at its first stage no later than
       the reset pins of the registers that drive the bits it blocks, with a data check for each pin, so sign-off
       fails any layout that breaks the order, at ss and at ff. ``make clear-order`` measures the order from the
       reset pins on the final layout in functional operation (see the README for the leads).
     - probe of ``make sync-random`` with ``+sync_delay_path=u_sclear_sync``; ``make clear-order``
   * - L4
     - The same race at ``hrst_n``: with the path into ``u_hclear_sync`` slower than the read pointer's, the FIFO's
       free count leaves its range for a cycle (assertions ``free_in_range`` and ``no_overflow``), and mixed samples
       of the status count pass as requests (row Q3). No run showed an effect at the ports.
     - moderate
     - As row L3.
     - probe of ``make sync-random`` with ``+sync_delay_path=u_hclear_sync``; ``make clear-order``
   * - N1
     - An arm with load count 0 whose spectrum 0 enters the FFT with less than one block of the clear after a reset
       left never starts. ``pfs_subint`` marked spectrum 0 as first only with the fold ready, moved to
       ``SEQ_GUARD`` with the fold ready soon, and left ``guard`` at zero there, so no start was ever marked and no
       profile came until a reset.
     - serious
     - Spectrum 0 of a count-0 arm is marked with the fold ready soon, as the decisions for counts 1 and 2 are. The
       record that the fold has left idle since the last mark is set only while the fold is not ready soon, so the
       last cycles of the clear after such a mark do not let a second start be marked during the first dump.
     - bench run ``early_arm_then_clear_start`` (``clear_start``, six clears)
   * - N2
     - An ``hrst_n`` whose clear covers the entry of spectrum 0 into the FFT loses the first sub-integration after an
       arm with load count 3 or more. ``started`` was set only by a block that came without ``hclear_s``, so the
       decision count was never compared and the sequencer stayed in ``SEQ_FIRST``.
     - serious
     - ``started`` is set by the spectrum-0 block whatever ``hclear_s`` does. A start or decision that falls in the
       clear moves the sequencer to ``SEQ_WAIT``, which decides at the first block with the fold ready.
     - bench run ``early_arm_then_clear_start`` (``clear_start``, ``hrst_n`` from 7 cycles before to 2 after the
       first pair of spectrum 0)
   * - N3
     - An arm's phase model for count 0 was loaded at the arm, so status bit 18 read clear and bit 19 set before the
       PPS, and a second phase commit was accepted while the arm's model waited. A second model for count 0 then
       waited for ever, and every later phase commit was rejected with reason 2 until ``srst_n``.
     - serious
     - The arm's count-0 model loads at the PPS and waits for spectrum 0 without stepping. Until the PPS it is
       waiting, so every phase commit while armed is rejected with reason 2.
     - bench run ``golden_then_arm_zero`` (``arm_zero``)
   * - N4
     - The spectrum counter kept its old count for about three blocks after the PPS, because it was zeroed only
       when spectrum 0's first slot left the detector. A phase commit for an early spectrum was then rejected with
       reason 1, and the status read the old count.
     - moderate
     - The PPS zeroes the counter. It holds at zero until spectrum 0 has left the detector and counts from there as
       before, so every load stays on its spectrum.
     - bench run ``golden_then_arm_zero`` (``arm_zero``, commits 120 and 230 ns after the PPS)
   * - N5
     - Status requests that waited at a trailer were overtaken by the next profile when its dump began first, because
       the packet writer started a header whenever the fold dumped and took no status packet during a dump.
     - moderate
     - Requests that arrive during a dump are counted as deferred as well as waiting. The writer sends a status
       packet whenever a request that is not deferred waits, and starts the header only when none does, so the
       requests that wait when a dump begins go before its header and a header waits for at most 15 packets.
     - bench run ``gaps_then_trailer_status`` (``trailer_status``)
   * - N6
     - Two kinds of assertion fired on legal input. ``start_after_clear`` fired where an ``hrst_n`` fell just before
       ``pfs_subint`` marked a block as first, and the marked block reached the fold in its abort or early in its
       clear, where it was not folded (row L2). ``tap_delayed`` and ``address_in_range`` of the delay stores fired
       while the chains shift and in capture cycles, where ``scan_en`` opens every clock gate.
     - minor
     - ``start_after_clear`` leaves out a marked block that reaches the fold in ``FOLD_ABORT`` or in the first 4C
       cycles of ``FOLD_CLEAR``, where only a block marked before the abort can arrive, and a block marked in the
       clear too early still fails it. The design's checks are off while ``scan_en`` or ``test_mode`` is high, and
       then wait for the reset with which the tester leaves test mode.
     - bench runs ``early_arm_then_clear_start`` (``clear_start``, two ``hrst_n`` at ``SUBINT_LEN`` 2) and
       ``alternation_then_scan_test`` (``scan_test``)
   * - N7
     - Both mode constraints derated the SRAMs' delays by 10% but not their setup and hold checks, although they
       give the SRAMs twice the margin, so the checks at ``clk0`` were timed as the typical view gives them.
     - minor
     - The constraints derate the SRAMs' checks with ``-cell_check``, late 1.10 on the setup values and early 0.90 on
       the hold values, which are negative.
     - timing report of a ``din0`` pin at ss (setup 0.1030 to 0.1133 ns, hold -0.0560 to -0.0504 ns); the
       sign-off's timing of release 1.8 in both modes at every corner

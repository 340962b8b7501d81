Scan through the clock gates and the hazards as faults
======================================================

Release 1.4 makes the block's clock gates testable by scan, adds a capture test of the project's own, and plants the
design's hazards as faults that the sign-off must catch. The layout that the change needed is recorded in
``runs/clock-1.rst`` and the mutant work in ``runs/mutants.rst``, section Release 1.4.

Gate change
-----------

Every clock gate is one sdlclkp cell in ``pfs_clock_gate``. Its test pin was ``test_mode``, which the tester holds
high through shift and capture, so every gate was open in the capture cycle and no pattern could show a stuck or wrong
enable. The test pin now takes ``scan_en`` (``2097ed3``). The gates are open while shifting and follow their
enables in the capture cycle, and ``test_mode`` only makes the two reset synchronizers pass their reset pins. The
change reaches all 165 sclk and hclk gates: the delay stores' word gates, the predictor's model groups, the fold's E0
gate, the macros' ``clk0`` and ``clk1`` gates and the configuration, FIFO and counter gates.

The change was reviewed first by working concrete cases through the requirements, the specification and the
proposal. The review found no fault in the gates themselves and eight in the plan around them, rows T1 to T8 of the
review table. They led to the masked memory data and the per-kind cases of the capture test (T1, T3), the structural
check of every gate's test pin (T3), the tester's order to leave test mode and to capture one domain at a time (T4,
T5), the shift-mode uncertainties in the specification (T6), and the memory clock checks that count ``scan_en``
(T7). The macros' gates drive no scan flip-flop, so scan patterns still cannot observe them (T2).

In the shift mode ``scan_en`` is data with the scan ports' budget, so the sign-off now times it at every gate's test
pin as well as at every scan flip-flop, setup at ss and hold at ff and ss. The record run at ``d53f91c`` passed every
shift-mode check.

Capture test
------------

``make scan-capture`` runs on the laid-out netlist, the routed one in ``make signoff`` and the placed one in CI. Each
case of ``tests/cases/scan_capture_*.txt`` gives a random state, with some flip-flops and inputs set, and one clock.
The test loads the state through the eight chains with both clocks, lowers ``scan_en``, gives one edge of the case's
clock, counts the edges at every gate's output and at the macros' clock pins, and unloads. The expected state is an
evaluation of the synthesized netlist in three values, with ``test_mode`` high and each gate passing the edge exactly
when its enable is high, whatever its test pin is wired to. Flip-flops that load a macro's read data are unknown and
masked. After the last case the test leaves test mode in the specification's order and checks every flip-flop that
has a reset.

Lines from the run on the routed netlist of the record run::

   scan capture: case scan_capture_hclk_register_write on hclk, 1 of 56 gates enabled, 47 flops to change, 0 unknown
   scan capture: case scan_capture_sclk_model_load on sclk, 27 of 111 gates enabled, 1589 flops to change, 128 unknown
   scan capture: case scan_capture_sclk_seed1 on sclk, 22 of 111 gates enabled, 1604 flops to change, 128 unknown
   scan capture: case scan_capture_sclk_seed2 on sclk, 24 of 111 gates enabled, 1624 flops to change, 128 unknown
   scan capture: exit released: 0 of 652 flops with a reset off their evaluated values
   scan capture: 384 flop values unknown and masked in 4 cases
   scan capture: delay store: enable low shown 160 times, enable high 8 times
   scan capture: predictor model group: enable low shown 14 times, enable high 13 times
   scan capture: fold lane: enable low shown 21 times, enable high 30 times
   scan capture: macro clk0: enable low shown 8 times, enable high 16 times
   scan capture: macro clk1: enable low shown 12 times, enable high 12 times
   scan-capture: pass

All 8,504 flip-flops are compared in each case and all 183 clock pins give the expected count of edges. A gate with
flip-flops counts as shown only when every flip-flop behind it is right and at least one would differ had the gate
done the opposite. The masked values are all the fold lanes' read-data registers.

The spoiled case (``tests/cases/scan_capture_gates_on_test_mode.sed``, in ``make bad-inputs``) puts ``test_mode``
back on every gate's test pin in a copy of the netlist::

   scan-capture: FAIL, the simulation failed; case scan_capture_hclk_register_write has 419 wrong flops and 55 wrong
   clock pins; case scan_capture_sclk_model_load has 1889 wrong flops and 90 wrong clock pins; ...

The floorplan check's ``test_pins`` verdict traces every gate's test pin to ``scan_en`` through buffers and allows only
the reset synchronizers' selects on ``test_mode``. It fails on ``tests/cases/clock_gate_on_test_mode.tcl``, which
moves one gate.

The test has limits. Its reference is the synthesized netlist, and the RTL is compared with that netlist only by the
equivalence checks. The simulation has no delays, so it checks logic and clocking and not timing. Only one of the 56
hclk gates is enabled in the hclk case, and the hclk gates are not among the kinds that must be shown. Two gates of
the host receiver's register file clock no flip-flop in the synthesized netlist and are checked only by their edges.
No chain of the current netlists has an inverting link, so that path of the loader has never run.

Faults
------

``signoff/pfs.toml`` plants each fault below in a copy of the project (``tests/faults``). The faults check passed 14 of
14 outside a release in 1,256 s with six jobs, and the capture fault, which runs only at a release, was caught alone
in 52 s.

.. list-table::
   :header-rows: 1

   * - fault
     - review row
     - caught by
   * - FFT stage 0's valid stays high once running
     - R1
     - bench, golden (the ``block_aligned`` check)
   * - a load count already passed is accepted
     - R2
     - bench, commit
   * - the fold's write-back one cycle late, at E5
     - R4
     - bench, workload (the ``write_back_distance`` check)
   * - the sclk reset leaves the FIFO's read side
     - R7
     - bench, srst (the ``free_in_range`` check)
   * - an X after an X kept
     - R9, S1
     - bench, alternation
   * - the host reset clears sclk logic asynchronously
     - S2
     - crossings, reset from ``u_hrst_sync.stage2``
   * - no abort by the host-side clear
     - S3
     - bench, hrst
   * - no zero pairs in gaps
     - S5
     - bench, gaps
   * - checks active before reset
     - F2
     - ``make xcheck``, "xcheck: FAIL"
   * - the first start waits for an idle fold
     - F7
     - bench, early_arm
   * - the first vector's detector clamps lost
     - C rows
     - bench, status then clamp
   * - a Gray pointer bit taken from the binary pointer
     - V2
     - crossings, an unlisted crossing in the func mode
   * - the FIFO's read pointer through one flip-flop
     - none
     - crossings, the synchronizer entry
   * - a ``clk0`` gate enable stuck at 1
     - V10
     - bench, workload (the ``port0_when_selected`` check)
   * - a gate's test pin back on ``test_mode``
     - T3
     - ``make scan-capture`` after placement, "scan-capture: FAIL" (release only)

A crossing fault needs the netlist but no layout. The crossings check reads the DEF, so those faults synthesize,
make the floorplan and judge its DEF.

Three weaknesses were found on the way. Review row R1 names the gaps run, but zero filling keeps the FFT's valid
continuous there, and the valid fault is caught by golden and alternation. The crossings check judges structure only,
so a Gray register that held binary would pass it and the bench, and the binary-bit fault is caught only because its
bit comes from another register. A patch that drops the copy of the register file after an sclk reset (review row R8)
passes every bench run, because every re-arm after ``srst_n`` commits the scale set anyway. It was not added as a
fault, and it is listed as open. Rows R10, R12, F1, F3 to F6 and C1 concern constraints, layout or the model and have
no RTL fault.

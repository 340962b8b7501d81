Power recovery for release 1.1
==============================

The release 1.0 sign-off gave ``power_mw`` 145.8 at tt_025C_1v80 on the bench's workload: 81.8 mW of instances,
of which 34.7 mW is the memory macros' own view, and 64.0 mW of the 8 mW budget for each macro. Release 1.1 aims at
138.0 mW or less. Each layout below was judged with ``make power``, which simulates the workload run in the final
netlist, extracts nominal parasitics and sums the power of every instance by unit and by class. It reads 1.4 mW
above the sign-off's figure on the release 1.0 layout, so trials compare among themselves and the signed-off figure
is the sign-off's.

Causes
------

On the release 1.0 layout the report gave 83.19 mW of Liberty power, 147.19 mW with the macro budget. The filter
bank's tap store drew 9.42 mW and the FFT's delay lines 7.54 mW, with the clock-tree cells and write logic that only
they use. Both were shift registers behind one clock gate each, and a sample comes in nearly every cycle, so every
bit moved on every sample. The memory macros drew 34.69 mW, and their view puts the whole of it on the two clock
pins, 13.8 pJ an edge whether the macro is selected or not. ``clk1`` of the unused port ran on every cycle, so that
its pin was timed.

Changes
-------

#. Addressed delay stores (``6e2baac``, ``c85b3a4``). ``pfs_delay_store`` holds ``D - 1`` words and an output
   register, and a sample clocks one word of each line through its own gate, and the output register. The filter
   bank has 31 such gates and the FFT 25. The read multiplexers and the write fanout add about 2,200 synthesized
   cells. The layout of ``c6d1af9`` gave 138.35 mW in the report, and the sign-off's power check on it
   (``signoff run --only power``) 137.31 mW, a saving of 8.5 mW against release 1.0.
#. Gate for each macro's ``clk1`` (``21f17c2``), opened only during the clear after reset. It saves the whole 17.3
   mW that the eight ``clk1`` pins drew, and the report gave 120.19 mW.
#. The routing fix of ``runs/route-4.rst`` (``22e30e6``) adds hold buffers and a deeper clock tree. The final
   layout of ``76a1077`` gives 121.30 mW in the report, and the sign-off's power, clock, slack and supply-drop checks
   on it (``signoff run --only slack,electrical,clocks,power,ir``) gave 120.57 mW.

.. list-table:: Power by class, ``make power``, mW
   :header-rows: 1

   * - class
     - release 1.0 (``4f8f93a``)
     - stores (``c6d1af9``)
     - stores and ``clk1`` gates (``76a1077``)
   * - flip-flops
     - 23.49
     - 14.25
     - 14.23
   * - clock tree
     - 11.11
     - 8.67
     - 9.67
   * - clock gates
     - 0.20
     - 0.35
     - 0.37
   * - combinational
     - 6.62
     - 7.39
     - 7.26
   * - other buffers
     - 7.09
     - 9.01
     - 8.34
   * - memory macros, Liberty
     - 34.69
     - 34.69
     - 17.43
   * - total with the 64 mW budget
     - 147.19
     - 138.35
     - 121.30
   * - sign-off ``power_mw``
     - 145.8
     - 137.31
     - 120.57

.. list-table:: The stores, ``make power``, mW
   :header-rows: 1

   * - part
     - release 1.0
     - ``76a1077``
   * - filter-bank tap store, with its gates and the logic that only it drives
     - 9.42
     - 2.43
   * - FFT delay lines
     - 7.54
     - 4.29

In the stores the words draw little now, and what is left is the write data, which reaches every word of a line
(the filter bank's 451 buffers on those nets draw 0.78 mW), the output registers, which still move on every sample,
and the FFT's last stage, which stays a pair of registers. The words still see their data pins toggle.

Trials not kept
---------------

- Both macro clocks on one gate, opened by the select. The gate sat between the two clock pins, which lie at opposite
  corners of the macro, and its net ran about 1 mm round it (review row M2). The report gave 109.70 mW.
- A gate for each macro clock, ``clk0`` opened by the select. Each ``clk0`` gate sits at the macro's channel corner,
  whose clock input is a trunk under the double-spacing rule, and these trunks crowd the mouth of gap 2-3. Global
  routing ended 72 to 88 edges over capacity, the clock-trunk ECO left exceptions to the rule, and with both gates opened by
  the select the clock report gave an insertion delay of 4.04 ns, over the 3.5 ns limit. It
  would have saved about 14 mW more at the workload's share of selected cycles (18%).

Other parts of the breakdown were read and left: the detector's and the FFT's multiplier pipelines (8.4 and 6.4 mW)
take data on every cycle, and so do the lanes' registers, so gating them saves nothing in operation. The clock
tree's 9.7 mW was not broken down further.

The checks of the new unit were seen to fail: a write counter that wraps one word early
(``tests/cases/rtl_store_wraps_early.sed``) makes every run of ``make bench-8`` fail, and the first check to fire is
``tap_delayed`` in ``u_fft.g_stage[0].u_line``. ``make bad-inputs`` runs it.

Not checked
-----------

The macro's view is typical only and independent of the select, so the macros' figures are the view's, not a
measurement. The workload folds in about 4% of its cycles and dumps in most of the rest. Glitch power is left out
by both reports.

Clear order by construction
===========================

Each reset reaches the other domain as a clear through a two-stage synchronizer (``u_sclear_sync`` into hclk,
``u_hclear_sync`` into sclk). The clear blocks the copy of a pointer, count or toggle that the same reset drops
asynchronously only if it reaches its first stage no later than their bits (Vanilla-PFS specification, section
Clocks and resets). On release 1.8's layout (final DEF SHA-256 ``aff0bb3b243ebffb...``), ``make clear-order`` at
``ac90bad`` failed at both corners::

   clear order ss_100C_1v60: srst_n  u_sclear_sync.stage1  latest  3.141 ns, u_profile_fifo.u_write_sync.stage1[*]  earliest  2.957 ns, lead -0.184 ns FAIL
   clear order ss_100C_1v60: hrst_n  u_hclear_sync.stage1  latest  2.568 ns, u_profile_fifo.u_read_sync.stage1[*]   earliest  2.760 ns, lead  0.192 ns pass
   clear order ff_n40C_1v95: srst_n  u_sclear_sync.stage1  latest  1.067 ns, u_profile_fifo.u_write_sync.stage1[*]  earliest  1.014 ns, lead -0.053 ns FAIL
   clear order ff_n40C_1v95: hrst_n  u_hclear_sync.stage1  latest  0.878 ns, u_profile_fifo.u_read_sync.stage1[*]   earliest  0.938 ns, lead  0.060 ns pass

Cause
-----

The paths behind these figures show two faults, one in the check and one in the constraints.

The check timed both modes at once. Each reset synchronizer's output is a mux (``test_mode ? rst_n_in : stage2``).
With ``test_mode`` free, the latest clear came through the synchronizer's last stage and the earliest pointer bit
through the test-mode input, straight from the reset pin, which is 1.11 ns shorter at ss. No mode has that pair. Timed
with ``test_mode`` at 0 and at 1 in turn, the same layout kept the order everywhere:

.. list-table:: Leads on release 1.8's layout, ns
   :header-rows: 1

   * - clear against
     - both modes mixed, ss
     - functional, ss
     - test mode, ss
     - both modes mixed, ff
     - functional, ff
     - test mode, ff
   * - ``srst_n``: write pointer
     - -0.184
     - 0.930
     - 1.199
     - -0.053
     - 0.298
     - 0.300
   * - ``hrst_n``: read pointer
     - 0.192
     - 0.734
     - 0.920
     - 0.060
     - 0.226
     - 0.307
   * - ``hrst_n``: status count
     - 0.222
     - 0.764
     - 0.950
     - 0.073
     - 0.239
     - 0.321
   * - ``hrst_n``: request toggle
     - 0.231
     - 0.773
     - 0.959
     - 0.080
     - 0.245
     - 0.327

The constraints did not hold the order. They bounded each crossing path to 10.0 ns on its own, and the order held
only where placement and repair happened to tap each clear off its reset tree ahead of the registers' branches. The data check
described below, timed on release 1.8's layout with the flow's timer and extraction at ss, gave +0.236 ns into
``u_sclear_sync`` and -0.005 ns into ``u_hclear_sync``, where the clear came off the end of three buffers.

Change
------

``bc0c91a`` changes the func mode's constraints, the flow and the check.

- A data check from the reset pin of each register that drives a first stage of the FIFO pointers, the status count
  or the request toggle, to the first stage of the clear that blocks it (``set_data_check -fall_from RESET_B -rise_to
  D -setup``). The registers are found from the synchronizers' bits, and the constraints stop if one has no reset
  pin. The registers' reset-to-output delay is left as margin. Both arrivals start at one edge of the same reset
  synchronizer, so the check's margin gives back the setup uncertainty of that clock (0.4 ns for sclk, 0.6 ns for
  hclk), which the timer adds to a data check. The derates still count on the shared part of both paths.
- The clears' 10.0 ns crossing bound is given from their reset synchronizers to the capture clock. Given to their
  pins, it took the place of the data check there.
- The flow takes the data checks out for ``repair_timing`` and reads them again with the constraints. A first trial
  kept them in: with a data check as the worst slack, the repair took back every step, so setup after the tree was
  +0.362 ns at ss against +1.186 ns before, and +0.069 ns at the end of the flow.
- ``make clear-order`` times functional operation, with ``test_mode`` and ``scan_en`` at 0.

The sign-off times the data checks with the other setup checks, at ss, tt and ff, on its own extraction, so a layout
that breaks the order fails ``slack``. In test mode each synchronizer passes its pin straight through, and the order
is not constrained there. Synthesis reads the same constraints before the registers are mapped, finds no reset
pins, and only warns (SDC-002), so it does not see the data checks. This is the check's guard failing on an input
without reset pins.

Results
-------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from clean clones of ``bc0c91a`` and ``58e6446`` built the new
layout (final DEF SHA-256 ``cc892112da814145...`` in both) and signed it off as far as the tool rows allow
(``runs/signoff-clear-order.rst``). ``runs/routed.png`` is drawn from it. ``make clear-order`` gave the same lines in
both runs::

   clear order ss_100C_1v60: srst_n  u_sclear_sync.stage1  latest  2.949 ns, u_profile_fifo.u_write_sync.stage1[*]  earliest  4.503 ns, lead  1.553 ns pass
   clear order ss_100C_1v60: hrst_n  u_hclear_sync.stage1  latest  3.142 ns, u_profile_fifo.u_read_sync.stage1[*]   earliest  4.651 ns, lead  1.509 ns pass
   clear order ff_n40C_1v95: srst_n  u_sclear_sync.stage1  latest  1.022 ns, u_profile_fifo.u_write_sync.stage1[*]  earliest  1.546 ns, lead  0.524 ns pass
   clear order ff_n40C_1v95: hrst_n  u_hclear_sync.stage1  latest  1.074 ns, u_profile_fifo.u_read_sync.stage1[*]   earliest  1.576 ns, lead  0.501 ns pass
   clear-order: pass

.. list-table:: Leads, ns, by ``make clear-order`` in functional operation
   :header-rows: 1

   * - clear against
     - release 1.8's first layout, ss
     - new layout, ss
     - release 1.8's first layout, ff
     - new layout, ff
   * - ``srst_n``: write pointer
     - 0.930
     - 1.553
     - 0.298
     - 0.524
   * - ``hrst_n``: read pointer
     - 0.734
     - 1.509
     - 0.226
     - 0.501
   * - ``hrst_n``: status count
     - 0.764
     - 1.760
     - 0.239
     - 0.596
   * - ``hrst_n``: request toggle
     - 0.773
     - 2.082
     - 0.245
     - 0.716

The sign-off timed the data checks among the setup checks. The worst into ``u_hclear_sync`` was +0.763 ns at ss,
+0.413 ns at tt and +0.267 ns at ff, the last the block's worst setup slack; into ``u_sclear_sync`` +0.484 ns at tt
and +0.320 ns at ff. The layout cost some margin elsewhere against release 1.8's first layout: the worst register
path at ss +0.592 ns (+0.973 before), the recovery from ``srst_n`` through the test-mode path in the shift mode
+0.440 ns (the shift mode's figure was +1.340 ns), 125.04 mW (123.36 mW) and 5 gcell edges of global-route overflow
(3). Every check still passes.

A 3 ns wire into ``u_sclear_sync``'s first stage (``tests/cases/clear_order_sclear_late.tcl``), set on the new
layout, makes the data check fail by 2.25 ns at ss and 2.83 ns at ff in the flow's timer, against +0.76 and +0.27 ns
for the worst check without it, and makes ``make clear-order`` fail. ``make final-cases`` holds the latter.

Not done: the order in test mode is neither constrained nor checked. The reset-to-output delay and the wire from each
register to its first stage are left out of the data check, so the margin that ``make clear-order`` reports is the
larger figure.

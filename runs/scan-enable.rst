Scan enable timed in the shift mode
===================================

The constraints of the shift mode held ``scan_en`` at 1 by case analysis, so its tree to the 8,477 scan flops was
never timed, and the 10 ns input budget that the specification gives the ``scan_*`` ports in the shift mode was not
held for it. The clock tree stage only measured the tree's depth and fanout. At 20 MHz the fall of ``scan_en``
before each capture edge is a real transition.

The shift mode now holds only ``test_mode`` constant. ``scan_en`` is data with the budget of the other scan inputs
(at most 10 ns after the mean sclk arrival, at least 0 ns), and the repairs after the tree and after global routing
build and time its tree at ss_100C_1v60 and ff_n40C_1v95 together with the other paths of that mode. The functional
mode keeps ``scan_en`` at 0. The clock gates take ``test_mode`` at their SCE pins, so ``scan_en`` reaches only the
flops' SCE pins. The final stage reports the worst ``scan_en`` endpoints of both corners, and ``make paths`` reads
them on the sign-off's extracted parasitics.

Run on the working tree over commit ``c61d16a`` with the chain-end change of ``runs/timing-paths.rst``
(``signoff run --only slack,clocks,electrical,parasitics,corners`` and ``make paths``):

::

   scan_en to SCE, shift, ss_100C_1v60, setup (arrival includes the 10 ns budget)
   31.597  u_fft.g_stage[2].line_first[2]$_DFF_PP0_/SCE   tree 6.77 ns of cells, 0.19 ns of wire
   scan_en to SCE, shift, ff_n40C_1v95, hold
    0.153  u_profile_fifo.g_entry[5].entry[8]$_DFF_P_/SCE
    0.293  u_pfb.store[19][0]$_DFF_P_/SCE

.. list-table::
   :header-rows: 1

   * - figure
     - before (``5655189``)
     - after
   * - ``scan_en`` endpoints timed in the shift mode
     - none, held by case analysis
     - every SCE pin of the 8,477 scan flops
   * - worst ``scan_en`` setup, shift, ss
     - not timed
     - +31.60 ns
   * - worst ``scan_en`` hold, shift, ff
     - not timed
     - +0.153 ns
   * - sign-off setup, shift, ss (all paths)
     - +2.353 ns
     - +2.508 ns
   * - sign-off hold, shift, ff (all paths)
     - +0.080 ns
     - +0.104 ns
   * - ``scan_en`` tree
     - 1,153 buffers and inverters, 25 levels
     - 1,136 buffers and inverters, 30 levels

The tree that repair builds is deep: its longest branch has 30 levels and 6.8 ns of delay at ss, against a budget of
about 36 ns left in the shift cycle. A balanced tree would need four levels, so the depth costs nothing at 20 MHz
but would bind a faster shift. The figures of the whole sign-off are in its own record.

With ``scan_en`` free, the capture cycles of the shift mode carry data paths again, and the first whole sign-off
after the change (commit ``62365dc``) failed its crossing check in that mode:

::

   FAIL  crossings    9 of 10 items passed, 85 s
           fail unlisted/shift: 633 crossings with no [[crossing]] entry: hrst_n (asynchronous) to
           u_hclear_sync.stage1 (sclk), hrst_n (asynchronous) to u_sclear_sync.sync_out (hclk), srst_n (asynchronous)
           to u_sclear_sync.stage1 (hclk) and 1 more

In test mode both resets reach every flip-flop straight from the pins, so in capture they cross into both domains
without their synchronizers. The tester holds the resets steady through shift and capture, and the sign-off's
configuration now lists these crossings for the shift mode alone with that reason (scheme ``other``, which the
check prints as not verified). The crossing check then passed, 11 of 11 items.

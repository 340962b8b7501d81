Status requests after a reset
=============================

Release 1.6 answers every status request with its own packet except those taken just after a reset ends (review row
E8, Vanilla-PFS interface, section Ordering). The bench run ``reset_requests`` holds the block to the rule for
several status requests: each request taken is answered by its own status packet, in order, or counted by the
lost-request flag.

The run
-------

After power-up and one request answered on an idle block, the run works 252 cases. Each applies ``srst_n`` or
``hrst_n`` alone, low for 2 cycles of its own clock (the least the specification allows) or for 40, and then offers
one, two or three status requests back to back, the first 0 to 20 idle hclk cycles after the reset pin rises. Each
request waits for ``host_in_ready``. A case passes when every request is taken, the status packets that arrive within
3.0 us equal the requests taken, no other packet arrives, and the lost-request flag stays clear. After each case one
request on the idle block must be answered too. Each failing case gives one error line, and the run goes on to the
next.

The bench's inbound monitor applies the row "status request against ``srst_n``": a request taken at the first or
second hclk edge after ``srst_n`` falls is dropped, also when a 2-cycle reset has ended by then.

Release 1.6's sources
---------------------

The run was first made on release 1.6's RTL (the ``rtl/`` of ``bf201ef``, release 1.6's flag taken into the tree)
with the bench of the commit that adds it, in the simulator of ``tools/``:

.. list-table::
   :header-rows: 1

   * - channels, sclk period
     - closing count
     - failing cases
   * - 16, 10.0 ns
     - ``reset_requests: 220 passed, 32 failed``
     - ``hrst_n`` of both lengths, 2 and 3 requests, first offered 0 to 7 idle cycles after the reset
   * - 8, 10.0 ns
     - ``reset_requests: 220 passed, 32 failed``
     - the same
   * - 16, 12.8 ns
     - ``reset_requests: 212 passed, 40 failed``
     - the same, 0 to 9 idle cycles

The first failing case, the same in every configuration::

    reset_requests: hrst_n low for 2 hclk cycles, 2 requests from 0 idle hclk cycles after the release: 2 taken,
    0 status packets within 3.0 us, lost flag clear

Two requests give no packet and three give one, with the flag clear, as the parity of the count predicts; one
request is always answered. No ``srst_n`` case fails. After an ``srst_n``, ``host_in_ready`` stays low until the scale
set's copy is acknowledged, and the first request was taken 232.6 ns after the reset pin rose at 10.0 ns, after the
fault's window. Under the sign-off's simulator the first error stops the run, so its log gives the first failing case
alone.

The bench has 12 runs, the most that the sign-off takes, so ``backpressure`` and ``phase_edge`` now form one run
(``+test=backpressure +then=phase_edge``). No fault of the sign-off configuration names either of them.

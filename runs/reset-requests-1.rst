Status requests after a reset
=============================

Release 1.6 answers every status request with its own packet except those taken just after a reset ends (review row
E8, Vanilla-PFS interface, section Ordering). The bench run ``reset_requests`` holds the block to the rule for
several status requests: each request taken is answered by its own status packet, in order, or counted by the
lost-request flag.

The run
-------

After power-up and one request answered on an idle block, the run first worked 252 cases. Each applies ``srst_n`` or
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

The fix and its review
----------------------

The host side now counts status requests in a 4-bit Gray count, synchronized by its own ``pfs_sync``
(``u_status_sync``), and the sample side passes one request to the fold in each enabled cycle in which the count
differs from its own count of requests passed, which the disabled crossing holds at 0 (Vanilla-PFS specification,
section Clocks and resets). A request taken while the sample side settles after a reset is kept in the count and
passed on once the crossing is enabled. ``host_in_ready``, the commit handshake and the scale set's copy are as
before.

One reviewer read the proposal with the requirements and the specification alone, before the fix was written, and
found eleven faults (Vanilla-PFS design review, rows Q1 to Q11). Two were serious or moderate faults of the
argument: the unequal paths of the count and of the host reset's clear (Q3), and an assertion that compared the
counts modulo 16 (Q5). Five were gaps in the tests (Q6 to Q9): no reset in mid-traffic, no overlapping resets, a
count that never passed 3 and one planted fault. The fix, the argument and the bench were changed as the rows give.

A probe of the fixed RTL found one more gap: the planted fault ``scale_copy_dropped`` had been caught by the ``srst``
run only through the status requests that the old crossing lost. With the fix the run passed on it. The ``srst`` run
now holds ``host_in_ready`` low after every ``srst_n`` until the copy can be acknowledged, and the fault fails it
again. The copy itself cannot be seen in a profile, because every arm commit loads the scale set too.

The run on release 1.7
----------------------

The review added 178 cases to the run, 430 in all:

- 52 in mid-traffic: a burst of 7 requests runs when ``srst_n`` or ``hrst_n`` (2 cycles and 40) falls after edge 1
  to 30 of the burst, and two more follow the release;
- 116 with two resets: each inside the other, both orders of the ends, one starting 0 to 3 hclk cycles after the
  other ends or 0 to 14 cycles after ``host_in_ready`` rises behind it, and both released together;
- 10 floods and commits: 12 requests in 12 consecutive hclk cycles from the first ready cycle after the shortest
  ``hrst_n``, and three requests with a scale-set commit behind them;
- each case moves the reset pins to one of five offsets, 0.15 to 1.35 sclk periods after an hclk edge.

A case passes when every complete status packet that starts after the last reset falls answers a request taken
after the last release, no more answers come between two resets than requests taken there, the spectrum counters
of the answers do not go down, and the lost-request flag stays clear. A packet cut by ``hrst_n``, or truncated by
``srst_n`` in the window that section Ordering gives, is not counted as an answer.

.. list-table:: ``reset_requests`` on release 1.7's RTL, simulator of ``tools/``
   :header-rows: 1

   * - channels, sclk period
     - closing count
     - simulated time
   * - 8, 10.0 ns (``make bench-8``)
     - ``reset_requests: 430 passed, 0 failed``
     - 958.3 us
   * - 16, 12.8 ns (``make bench-slow``)
     - ``reset_requests: 430 passed, 0 failed``
     - 996.6 us
   * - 16, 10.0 ns
     - ``reset_requests: 430 passed, 0 failed``
     - 958.3 us

Planted faults
--------------

Each fault of the status count was applied to a copy of the RTL and the whole bench was run at 8 channels:

.. list-table::
   :header-rows: 1

   * - fault
     - runs that fail
     - ``reset_requests`` cases failed
   * - ``status_parity_only``, the fix undone
     - ``reset_requests``
     - 135 of 430
   * - ``status_taken_kept``
     - ``arm_count`` then ``lost_request``, ``hrst``, ``reset_requests``
     - 172
   * - ``status_count_kept_by_sclear``
     - ``srst``, ``hrst``, ``reset_requests``, ``status`` then ``clamp``, ``backpressure`` then ``phase_edge``
     - 163
   * - ``status_gray_bit3``
     - ``arm_count`` then ``lost_request``, ``reset_requests``
     - 7, the cases that take eight or more requests after a reset

The first error of ``status_parity_only`` is the first failing case of release 1.6. For ``status_taken_kept`` and
``status_count_kept_by_sclear`` the RTL's backlog assertion fires first. The sign-off's own fault check, with each
fault against the run that ``signoff/pfs.toml`` names, is in the release record.

Spoiled cases of the reset checks
---------------------------------

A status packet that is leaving when ``srst_n`` falls and ends by the second hclk edge answers its request, and the
bench holds its counter to the count of the epoch before the reset. Two cases of ``tests/cases`` spoil a copy of the
RTL for that check and for the window in which a cut status packet may start. Each runs in ``make bad-inputs``, and
``make bench-8 CASE=...`` on the sources of commit ``d1ba629`` (RTL and bench as released in 1.7) gave:

.. list-table::
   :header-rows: 1

   * - case
     - spoil
     - runs that fail, first error
   * - ``rtl_kept_status_counter_high.sed``
     - the counter's upper half one higher in a status packet's word 2 once ``srst_n`` has fallen
     - ``reset_requests`` (4 errors): "status spectrum counter 4294967305 outside 7 to 14", in the mid-traffic case
       with ``srst_n`` low for 2 sclk cycles
   * - ``rtl_output_clear_late.sed``
     - the profile FIFO's read side and the transmitter take the sample clear one hclk cycle late
     - ``reset_requests`` (10 of 430 cases): "status packet truncated with no sample domain reset as it
       started", then the case's own "1 truncated packets that no srst_n explains", first in the mid-traffic case
       with ``srst_n`` low for 2 sclk cycles

Left open
---------

- The race of review row Q3 is argued, not simulated: no synchronizer model with a random late stage was written.
- At 10.0 ns hclk is exactly twice sclk, so only the reset pins' offsets vary the phase there; 12.8 ns gives a
  ratio of 1.5625.
- In one mid-traffic case ``status_gray_bit3`` shows only through the closing request after the case.
